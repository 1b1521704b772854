# Release 2.0, the 64-lane derivative: rtl/ with one change, the top's
# default LANES = 64, written under L64_SOURCE. Every check that builds the
# sources of release 2.0 (the bench, coverage, the mutant draw, the RTL and
# equivalence checks, the netlist runs) reads this copy through
# release_2.0/design.json, so none of them needs to set a parameter, and the
# testbench, which may not, builds 64 lanes. rtl/ keeps 32 for releases 1.5
# and 1.6.

L64_INPUTS = rtl/cde.sv $(filter-out rtl/cde.sv,$(wildcard rtl/*.sv rtl/models/*.sv)) scripts/l64.mk
L64_STAMP  = $(L64_SOURCE)/source.stamp

# The stamp is older than the files it stands for, so that a fault planted in
# the copy is seen by what reads it, while make -o $(L64_STAMP) keeps the
# copy from being written again over the fault.
$(L64_STAMP): $(L64_INPUTS)
	rm -rf $(L64_SOURCE)/rtl.partial && mkdir -p $(L64_SOURCE)/rtl.partial
	touch $@.partial
	cp -r rtl/. $(L64_SOURCE)/rtl.partial/
	sed -i 's/^  parameter int LANES = 32$$/  parameter int LANES = 64/' $(L64_SOURCE)/rtl.partial/cde.sv
	grep -q '^  parameter int LANES = 64$$' $(L64_SOURCE)/rtl.partial/cde.sv \
	  || { echo "l64: the top's LANES default was not found in rtl/cde.sv"; exit 1; }
	test "$$(diff rtl/cde.sv $(L64_SOURCE)/rtl.partial/cde.sv | grep -c '^[<>]')" = 2 \
	  || { echo "l64: the copy differs from rtl/ in more than the LANES default"; exit 1; }
	rm -rf $(L64_SOURCE)/rtl && mv $(L64_SOURCE)/rtl.partial $(L64_SOURCE)/rtl
	mv $@.partial $@

$(RTL_FILES_2_0): $(L64_STAMP) ;

.PHONY: l64-source
l64-source: $(L64_STAMP)

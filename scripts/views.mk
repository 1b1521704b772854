# Hand-off views and the abstract check

VIEWS_DIR   ?= build/views
VIEWS_LOGS   = $(VIEWS_DIR)/logs
VIEW_STAGE  ?= 6_final
VIEW_DB     ?= $(LAYOUT_RESULTS)/$(VIEW_STAGE).odb
VIEW_GDS    ?= $(LAYOUT_RESULTS)/$(VIEW_STAGE).gds
FF_LIBS      = $(subst _SS_nldm_,_FF_nldm_,$(SS_LIBS))
VIEW_COPIES  = cde.lef cde_ss.lib cde_ff.lib cde_func.sdc cde_shift.sdc

.PHONY: views views-copy check-abstract check-abstract-negative

# Every view is written afresh from the final database, and the layout is
# never rebuilt from here.
views:
	test -f $(VIEW_DB) || (echo "views: $(VIEW_DB) is missing"; false)
	test -f $(VIEW_GDS) || (echo "views: $(VIEW_GDS) is missing"; false)
	rm -rf $(VIEWS_DIR) && mkdir -p $(VIEWS_LOGS)
	cp $(VIEW_GDS) $(VIEWS_DIR)/cde.gds

	CDE_DB=$(VIEW_DB) CDE_OUT=$(VIEWS_DIR) $(PNR_SCRIPT) scripts/views/layout_views.tcl \
	  > $(VIEWS_LOGS)/layout.log 2>&1 || (tail $(VIEWS_LOGS)/layout.log; false)
	python3 scripts/views/finish_views.py lef $(VIEWS_DIR)/cde.lef $(VIEWS_DIR)/cde.lef

	for mode in func shift; do \
	  CDE_SLOW_LIBS="$(SS_LIBS)" CDE_FAST_LIBS="$(FF_LIBS)" CDE_DB=$(VIEW_DB) \
	    CDE_SLOW_SPEF=$(VIEWS_DIR)/cde_ss.spef CDE_FAST_SPEF=$(VIEWS_DIR)/cde_ff.spef \
	    CDE_SDC=constraints/cde_$$mode.sdc CDE_OUT=$(VIEWS_LOGS)/cde_$$mode.sdc \
	    $(PNR_SCRIPT) scripts/views/constraints.tcl > $(VIEWS_LOGS)/constraints_$$mode.log 2>&1 \
	    || { tail $(VIEWS_LOGS)/constraints_$$mode.log; exit 1; }; \
	  if grep -E "$(PNR_UNMATCHED)" $(VIEWS_LOGS)/constraints_$$mode.log; then \
	    echo "views: a $$mode constraint matches nothing"; exit 1; \
	  fi; \
	  python3 scripts/views/finish_views.py sdc $(VIEWS_LOGS)/cde_$$mode.sdc $(VIEWS_DIR)/cde_$$mode.sdc $$mode \
	    || exit 1; \
	done

	python3 scripts/views/finish_views.py model-sdc $(VIEWS_DIR)/cde_func.sdc $(VIEWS_LOGS)/model_func.sdc
	python3 scripts/views/finish_views.py conditions $(VIEWS_DIR)/cde_func.sdc $(VIEWS_LOGS)/conditions_func.sdc
	$(call view_model,ss,$(SS_LIBS))
	$(call view_model,ff,$(FF_LIBS))
	@echo "views written to $(VIEWS_DIR):"; ls $(VIEWS_DIR)

# Each corner's model is written in a session of its own, since with both
# corners loaded the fast model takes the slow clock-to-output.
# $(1) the corner, $(2) its libraries
view_model = CDE_CORNER=$(1) CDE_LIBS="$(2)" CDE_DB=$(VIEW_DB) CDE_SPEF=$(VIEWS_DIR)/cde_$(1).spef \
	  CDE_SDC=$(VIEWS_LOGS)/model_func.sdc CDE_CONDITIONS=$(VIEWS_LOGS)/conditions_func.sdc \
	  CDE_OUT=$(VIEWS_LOGS)/cde_$(1).lib CDE_FIGURES=$(VIEWS_LOGS)/flat_$(1).txt \
	  $(PNR_SCRIPT) scripts/views/timing_model.tcl > $(VIEWS_LOGS)/model_$(1).log 2>&1 \
	  || { tail $(VIEWS_LOGS)/model_$(1).log; exit 1; }; \
	if grep -E "$(PNR_UNMATCHED)" $(VIEWS_LOGS)/model_$(1).log; then \
	  echo "views: a constraint matches nothing at $(1)"; exit 1; \
	fi; \
	python3 scripts/views/finish_views.py lib $(VIEWS_LOGS)/cde_$(1).lib $(VIEWS_DIR)/cde_$(1).lib $(1)

# the copies that the sign-off compares with the built ones: views/ for
# release 1.6, views/release_2.0/ and views/release_1.5/ to
# views/release_1.2/ for those releases and views/release_1.1/ for the two
# releases before them
VIEWS_COPY_DIR = $(if $(filter 1.6,$(RELEASE)),views,$(if $(filter 2.0 1.5 1.4 1.3 1.2,$(RELEASE)),views/release_$(RELEASE),views/release_1.1))
views-copy:
	mkdir -p $(VIEWS_COPY_DIR)
	for file in $(VIEW_COPIES); do \
	  test -f $(VIEWS_DIR)/$$file || { echo "views-copy: $(VIEWS_DIR)/$$file is missing, run make views"; exit 1; }; \
	  cp $(VIEWS_DIR)/$$file $(VIEWS_COPY_DIR)/$$file; \
	done

# abstract check: two copies placed, routed and timed from the views

CHECK_TARGETS += check-abstract

ABSTRACT_DIR ?= $(CHECKS_DIR)/abstract
# ps, with ideal inputs and behind the driving cell of the port budgets
ABSTRACT_TOLERANCE ?= 1 10
DRIVER_LIBS = --cells ss $(filter $(ASAP7_LIBS)/asap7sc7p5t_INVBUF_RVT_SS_%,$(SS_LIBS)) \
              --cells ff $(filter $(ASAP7_LIBS)/asap7sc7p5t_INVBUF_RVT_FF_%,$(FF_LIBS))

# $(1) the LEF, $(2) the SS Liberty file, $(3) the work folder
abstract_check = CDE_PNR="$(CHECK_PNR)" python3 scripts/views/check_abstract.py --lef $(1) \
	  --lib ss $(2) --lib ff $(VIEWS_DIR)/cde_ff.lib $(DRIVER_LIBS) \
	  --flat ss $(VIEWS_LOGS)/flat_ss.txt --flat ff $(VIEWS_LOGS)/flat_ff.txt --sdc $(VIEWS_DIR)/cde_func.sdc \
	  --limits $(LIMITS_FILE) --tolerance $(ABSTRACT_TOLERANCE) --work $(3)

check-abstract:
	$(call abstract_check,$(VIEWS_DIR)/cde.lef,$(VIEWS_DIR)/cde_ss.lib,$(ABSTRACT_DIR))

# One copy of the abstract has a pin half a track off, and a copy of the SS
# model has lost the setup arc of in_valid. Each must fail.
ABSTRACT_NEGATIVE = $(NEGATIVE_DIR)/abstract

check-abstract-negative:
	mkdir -p $(ABSTRACT_NEGATIVE)
	python3 scripts/views/bad_views.py move-pin $(VIEWS_DIR)/cde.lef $(ABSTRACT_NEGATIVE)/off_track.lef 'in_xi[5]' 0.024
	$(call must_fail,$(call abstract_check,$(ABSTRACT_NEGATIVE)/off_track.lef,$(VIEWS_DIR)/cde_ss.lib,$(ABSTRACT_NEGATIVE)/off_track),$(ABSTRACT_NEGATIVE)/off_track.log,^FAIL pins_on_track)
	python3 scripts/views/bad_views.py drop-arc $(VIEWS_DIR)/cde_ss.lib $(ABSTRACT_NEGATIVE)/dropped_arc.lib in_valid setup_rising
	$(call must_fail,$(call abstract_check,$(VIEWS_DIR)/cde.lef,$(ABSTRACT_NEGATIVE)/dropped_arc.lib,$(ABSTRACT_NEGATIVE)/dropped_arc),$(ABSTRACT_NEGATIVE)/dropped_arc.log,^FAIL ss_ideal_in_valid lower_in_valid slack_max: no timed path in the model)

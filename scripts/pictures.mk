# Floorplan picture of the release's layout, with the cells coloured by unit

PICTURE_DIR    ?= build/pictures
PICTURE_DEF    ?= $(FINAL_DEF)
PICTURE_PYTHON ?= $(or $(PYTHON_EXE),python3)
PICTURE_LEFS    = $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                  $(foreach sram,fakeram_32x46 fakeram7_64x256 fakeram7_256x32,$(FLOW_HOME)/platforms/asap7/lef/$(sram).lef)
FLOORPLAN_PICTURE = $(PICTURE_DIR)/$(notdir $(patsubst %/,%,$(dir $(PICTURE_DEF))))_floorplan.png

.PHONY: floorplan-picture

# The target draws the DEF as it stands and does not depend on it, so that a
# missing layout fails here instead of starting the flow.
floorplan-picture: scripts/floorplan_picture.py
	mkdir -p $(PICTURE_DIR)
	$(PICTURE_PYTHON) scripts/floorplan_picture.py --def $(PICTURE_DEF) \
	  $(addprefix --lef ,$(PICTURE_LEFS)) --out $(FLOORPLAN_PICTURE)

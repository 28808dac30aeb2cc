# Back-end rules

CLOCK_SETUP := blocks/$(BLOCK)/clock.tcl
PARTITION_VIEWS := $(foreach partition,$(PARTITIONS),$(foreach corner,slow typ fast,$(BUILD)/$(partition)/$(partition)_$(corner).lib))
PARTITION_GDS := $(foreach partition,$(PARTITIONS),$(BUILD)/$(partition)/6_final.gds)
KLAYOUT_TECH := $(KIT)/libs.tech/klayout/tech
STREAM_INPUTS := $(KIT)/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
  $(foreach sram,$(SRAMS),$(KIT)/libs.ref/sg13g2_sram/gds/$(sram).gds)

.PHONY: cts global_route route eco finish gds views

# Clock tree, then setup and hold repair
cts: $(OUT_DIR)/4_cts.odb

$(STAMPS)/cts: flow/cts.tcl flow/rebuffer.tcl $(CLOCK_SETUP) $(OPEN) $(SDC_FILE) $(OUT_DIR)/3_place.odb \
  $(PARTITION_VIEWS) FORCE
	$(call stamp)

$(OUT_DIR)/4_cts.odb: $(STAMPS)/cts
	$(call openroad,cts)

# Global route and antenna repair
global_route: $(OUT_DIR)/5_1_grt.odb $(OUT_DIR)/reports/congestion.png

$(STAMPS)/global_route: flow/global_route.tcl flow/estimate.tcl $(CLOCK_SETUP) $(OPEN) $(SDC_FILE) \
  $(OUT_DIR)/4_cts.odb $(PARTITION_VIEWS) FORCE
	$(call stamp)

$(OUT_DIR)/5_1_grt.odb: $(STAMPS)/global_route
	$(call openroad,global_route)

$(OUT_DIR)/reports/congestion.png: flow/congestion_image.py $(OUT_DIR)/5_1_grt.odb
	python3 flow/congestion_image.py $(OUT_DIR)/reports/route.guide $@ $(TECH_DIR)/routing.tcl

# Detailed route
route: $(OUT_DIR)/5_route.odb

$(STAMPS)/detail_route: flow/detail_route.tcl $(OPEN) $(OUT_DIR)/5_1_grt.odb FORCE
	$(call stamp)

$(OUT_DIR)/5_route.odb: $(STAMPS)/detail_route
	$(call openroad,detail_route)

# Timing ECO on the extracted routed layout
# Each round extracts its input in a session of its own and judges it. Rounds go on while the
# extraction misses setup, hold, recovery or removal at either corner, or a slew or capacitance
# limit, up to ECO_ROUNDS; one more round judges the last, and the stage fails on a miss. reports/eco_rounds.txt gives each round's
# extracted figures, reports/runtime.txt each session's time.
ECO_ROUNDS := 4
eco: $(OUT_DIR)/5_3_eco.odb

$(STAMPS)/eco: flow/eco.tcl flow/eco_rounds.tcl flow/rebuffer.tcl flow/eco_extract.tcl flow/extract.tcl \
  blocks/$(BLOCK)/eco.tcl $(CLOCK_SETUP) $(OPEN) $(SDC_FILE) $(OUT_DIR)/5_route.odb $(PARTITION_VIEWS) FORCE
	$(call stamp,$(ECO_ROUNDS))

$(OUT_DIR)/5_3_eco.odb: $(STAMPS)/eco
	@mkdir -p $(LOGS) $(OUT_DIR)/reports
	@rm -f $@ $(OUT_DIR)/5_2_eco_*.odb $(OUT_DIR)/reports/eco_rounds.txt
	@for round in $$(seq 1 $$(($(ECO_ROUNDS) + 1))); do \
	  if [ -e $@ ]; then break; fi; \
	  for step in eco_extract eco; do \
	    echo "flow: $(BLOCK) $$step round $$round with $(THREADS) threads, log in $(LOGS)/$${step}_$$round.log"; \
	    ECO_ROUND=$$round ECO_ROUNDS=$(ECO_ROUNDS) \
	      /usr/bin/time -f "flow: $(BLOCK) $$step round $$round took %e s, %M kB" -a -o $(OUT_DIR)/reports/runtime.txt \
	      openroad -no_init -threads $(THREADS) -exit flow/$$step.tcl 2>&1 | tee $(LOGS)/$${step}_$$round.log; \
	    tail -1 $(OUT_DIR)/reports/runtime.txt; \
	  done; \
	done
	@test -e $@ || { echo "flow: $(BLOCK) ECO ended without $@"; exit 1; }
	@cat $(OUT_DIR)/reports/eco_rounds.txt

# Fill, final checks and GDS
finish: $(OUT_DIR)/6_final.odb $(OUT_DIR)/6_final.gds

$(STAMPS)/finish: flow/finish.tcl flow/extract.tcl $(OPEN) $(SDC_FILE) $(OUT_DIR)/5_3_eco.odb \
  $(PARTITION_VIEWS) FORCE
	$(call stamp)

$(OUT_DIR)/6_final.odb $(OUT_DIR)/6_final.def &: $(STAMPS)/finish
	$(call openroad,finish)

gds: $(OUT_DIR)/6_final.gds $(OUT_DIR)/reports/6_final.png

# Layout picture of the routed level
$(OUT_DIR)/reports/6_final.png: flow/layout_image.py $(OUT_DIR)/6_final.def
	DEF_FILE=$(OUT_DIR)/6_final.def IMAGE_FILE=$@ IMAGE_WIDTH=800 \
	  LEF_FILES="$(KIT)/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef \
	  $(KIT)/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef $(SRAM_LEFS) $(PARTITION_LEFS)" \
	  klayout -zz -r flow/layout_image.py

$(OUT_DIR)/6_final.gds: flow/stream.py $(OUT_DIR)/6_final.def $(PARTITION_GDS) $(STREAM_INPUTS)
	@echo "flow: $(BLOCK) GDS, log in $(LOGS)/stream.log"
	/usr/bin/time -f "flow: $(BLOCK) stream took %e s, %M kB" -a -o $(OUT_DIR)/reports/runtime.txt \
	  klayout -b -r flow/stream.py -rd tech_dir=$(KLAYOUT_TECH) -rd design=$(BLOCK) \
	  -rd def_file=$(OUT_DIR)/6_final.def -rd gds_file=$@ \
	  -rd lef_files="$(KIT)/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef \
	  $(KIT)/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef $(SRAM_LEFS) $(PARTITION_LEFS)" \
	  -rd merge_files="$(STREAM_INPUTS) $(PARTITION_GDS)" 2>&1 | tee $(LOGS)/stream.log
	@tail -1 $(OUT_DIR)/reports/runtime.txt

# Build the partitions to their final views
$(PARTITION_GDS) $(PARTITION_VIEWS) &: $(PARTITION_REBUILD)
	$(foreach partition,$(PARTITIONS),$(MAKE) BLOCK=$(partition) SDC_FILE=constraints/$(partition)/func.sdc \
	  DESIGN_JSON=designs/$(partition).json gds views;)

# Hand-off views: abstract, timing models, netlist and constraints
# The netlist session also writes the abstract from the final database, over the placed one.
VIEW_CORNERS := slow typ fast
VIEW_LIBS := $(foreach corner,$(VIEW_CORNERS),$(OUT_DIR)/$(BLOCK)_$(corner).lib)
views: $(VIEW_LIBS) $(OUT_DIR)/6_final.v $(OUT_DIR)/6_final_shift.sdc

$(STAMPS)/views: flow/views.tcl $(OPEN) $(SDC_FILE) $(OUT_DIR)/6_final.odb FORCE
	$(call stamp)

$(OUT_DIR)/6_final.v: $(STAMPS)/views
	$(call openroad_view,netlist)

$(OUT_DIR)/6_final_shift.sdc: $(OUT_DIR)/6_final.v
	$(call openroad_view,shift)

$(OUT_DIR)/$(BLOCK)_%.lib: $(OUT_DIR)/6_final.v
	$(call openroad_view,$*)

# Write one view in a session of its own
define openroad_view
	@mkdir -p $(LOGS) $(OUT_DIR)/reports
	@echo "flow: $(BLOCK) view $(1), log in $(LOGS)/views_$(1).log"
	VIEW=$(1) /usr/bin/time -f "flow: $(BLOCK) view $(1) took %e s, %M kB" -a -o $(OUT_DIR)/reports/runtime.txt \
	  openroad -no_init -threads $(THREADS) -exit flow/views.tcl 2>&1 | tee $(LOGS)/views_$(1).log
	@tail -1 $(OUT_DIR)/reports/runtime.txt
endef

# Back-end rules

CLOCK_SETUP := blocks/$(BLOCK)/clock.tcl
PARTITION_VIEWS = $(foreach partition,$(PARTITIONS),$(wildcard $(BUILD)/$(partition)/$(partition)_*.lib))

.PHONY: cts global_route route

# Clock tree, then setup and hold repair
cts: $(OUT_DIR)/4_cts.odb

$(STAMPS)/cts: flow/cts.tcl $(CLOCK_SETUP) $(OPEN) $(SDC_FILE) $(OUT_DIR)/3_place.odb \
  $(PARTITION_VIEWS) FORCE
	$(call stamp)

$(OUT_DIR)/4_cts.odb: $(STAMPS)/cts
	$(call openroad,cts)

# Global route and antenna repair
global_route: $(OUT_DIR)/5_1_grt.odb $(OUT_DIR)/reports/congestion.png

$(STAMPS)/global_route: flow/global_route.tcl $(CLOCK_SETUP) $(OPEN) $(SDC_FILE) \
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

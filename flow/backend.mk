# Back-end rules

CLOCK_SETUP := blocks/$(BLOCK)/clock.tcl
PARTITION_VIEWS = $(foreach partition,$(PARTITIONS),$(wildcard $(BUILD)/$(partition)/$(partition)_*.lib))

.PHONY: cts

# Clock tree, then setup and hold repair
cts: $(OUT_DIR)/4_cts.odb

$(STAMPS)/cts: flow/cts.tcl $(CLOCK_SETUP) $(OPEN) $(SDC_FILE) $(OUT_DIR)/3_place.odb \
  $(PARTITION_VIEWS) FORCE
	$(call stamp)

$(OUT_DIR)/4_cts.odb: $(STAMPS)/cts
	$(call openroad,cts)

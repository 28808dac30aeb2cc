# apec build

BLOCK ?= apec_channel
THREADS ?= 4

.DEFAULT_GOAL := place
include flow/flow.mk

# Make another block with its own design and constraints
block_make = $(MAKE) --no-print-directory BLOCK=$(1) SDC_FILE=constraints/$(1)/func.sdc \
  DESIGN_JSON=$(firstword $(wildcard designs/$(1).json) design.json)

# Scan flush and reset checks
# At the top, each partition's own check runs first and writes the netlist that the top reads.
CHECKED_DB := $(OUT_DIR)/3_place.odb

.PHONY: check-scan check-reset
check-scan: $(addprefix check-scan-,$(PARTITIONS))
	scripts/scan_flush/run.sh $(BLOCK) $(CHECKED_DB) \
	  $(foreach partition,$(PARTITIONS),build/scan_flush/$(partition)/$(partition).v)

check-reset: $(addprefix check-reset-,$(PARTITIONS))
	scripts/reset_xcheck/run.sh $(BLOCK) $(CHECKED_DB) \
	  $(foreach partition,$(PARTITIONS),build/reset_xcheck/$(partition)/$(partition).v)

# Check each partition at the same stage as the top, since CHECKED_DB from the command line
# would otherwise reach the partition's make too.
check-scan-%:
	$(call block_make,$*) CHECKED_DB=$(BUILD)/$*/$(notdir $(CHECKED_DB)) check-scan

check-reset-%:
	$(call block_make,$*) CHECKED_DB=$(BUILD)/$*/$(notdir $(CHECKED_DB)) check-reset

# Continuous integration
# Three steps run at a time with at most four threads each.
CI_DIR := $(BUILD)/ci
CI_JOBS := 3
CI_CORES := 4
CI_STEPS := lock signoff-apec signoff-apec_channel place-apec_channel floorplan-apec_channel \
  early-apec_channel synth-apec launch_registers early-apec unit-solver unit-channel unit-spine one_lane \
  solver_latency
SIGNOFF_CHECKS := lock,design,bench,coverage,mutants
CHANNEL_DB := $(BUILD)/apec_channel/3_place.odb

ci_name = $(@:ci-%=%)
ci_log = $(CI_DIR)/logs/$(ci_name).log

# Run a step's command into its log, showing the lines that match a pattern
define ci_run
	@mkdir -p $(CI_DIR)/logs $(CI_DIR)/steps
	@date +%s > $(CI_DIR)/steps/$(ci_name).start
	@echo "ci: $(ci_name) started"
	@$(1) 2>&1 | tee $(ci_log) | { grep --line-buffered -E '$(2)' || true; } | sed -u 's/^/$(ci_name): /' || \
	  { echo "ci: $(ci_name) failed, the end of $(ci_log):"; tail -30 $(ci_log); exit 1; }
endef

# Hold a step to the verdict on its last line
define ci_verdict
	@tail -1 $(ci_log) | grep -Eq '^($(1))( |$$)' || \
	  { echo "ci: $(ci_name) failed with '$$(tail -1 $(ci_log))'"; exit 1; }
endef

define ci_pass
	@echo "ci: $(ci_name) passed in $$(( $$(date +%s) - $$(cat $(CI_DIR)/steps/$(ci_name).start) )) s"
	@touch $(CI_DIR)/steps/$(ci_name).passed
endef

.PHONY: ci ci-steps $(addprefix ci-,$(CI_STEPS))
ci:
	@rm -rf $(CI_DIR)/steps
	@echo "ci: $(words $(CI_STEPS)) steps, $(CI_JOBS) at a time"
	@status=0; $(MAKE) --no-print-directory -k -j $(CI_JOBS) ci-steps || status=$$?; \
	  echo "ci: finished in $$((SECONDS / 60)) min $$((SECONDS % 60)) s"; \
	  passed=0; failed=0; \
	  for step in $(CI_STEPS); do \
	    if [ -f $(CI_DIR)/steps/$$step.passed ]; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); echo "ci: $$step did not pass"; fi; \
	  done; \
	  echo "ci: $$passed passed, $$failed failed"; \
	  [ $$status -eq 0 ] && [ $$failed -eq 0 ]

ci-steps: $(addprefix ci-,$(CI_STEPS))

# Locked files
ci-lock:
	$(call ci_run,signoff lock,.)
	$(call ci_verdict,LOCK PASS)
	$(ci_pass)

# Function at both levels
ci-signoff-apec ci-signoff-apec_channel: ci-signoff-%: ci-lock
	$(call ci_run,signoff run signoff/$*.toml -j $(CI_CORES) --only $(SIGNOFF_CHECKS) --out $(CI_DIR)/$*,.)
	$(call ci_verdict,SIGNOFF PARTIAL|SIGNOFF OPEN)
	$(ci_pass)

# Partition through placement
# Utilization is judged on the placed partition, which holds the repair buffers that the 56% target
# counts. After global placement it reads 2 points lower.
ci-place-apec_channel: ci-lock
	$(call ci_run,$(call block_make,apec_channel) THREADS=$(CI_CORES) ci-place,^flow: |^check: (FAIL|[0-9]+ failed))
	$(ci_pass)

ci-floorplan-apec_channel: ci-place-apec_channel
	$(call ci_run,BLOCK=apec_channel OUT_DIR=$(BUILD)/apec_channel TECH_DIR=$(TECH_DIR) DATABASE=$(CHANNEL_DB) \
	  openroad -no_init -threads $(CI_CORES) -exit scripts/check_floorplan.tcl,^check_floorplan: )
	$(ci_pass)

ci-early-apec_channel: ci-place-apec_channel
	$(call ci_run,signoff run signoff/apec_channel.toml -j $(CI_CORES) --early $(CHANNEL_DB) \
	  --out $(CI_DIR)/apec_channel.early,.)
	$(call ci_verdict,SIGNOFF PARTIAL)
	$(ci_pass)

# Top synthesis
# Start it only after the partition's flow, because both makes rewrite the same tech stamp.
ci-synth-apec: ci-place-apec_channel
	$(call ci_run,$(call block_make,apec) synth,^flow: )
	$(ci_pass)

# Launch registers of each side
ci-launch_registers: ci-synth-apec
	$(call ci_run,scripts/launch_registers/run.sh $(BUILD)/apec/1_synth.v,^launch_registers: |LAUNCH REGISTERS)
	$(call ci_verdict,LAUNCH REGISTERS PASS)
	$(ci_pass)

ci-early-apec: ci-synth-apec
	$(call ci_run,signoff run signoff/apec.toml -j $(CI_CORES) --early $(BUILD)/apec/1_synth.v \
	  --out $(CI_DIR)/apec.early,.)
	$(call ci_verdict,SIGNOFF PARTIAL)
	$(ci_pass)

# Unit tests
ci-unit-solver ci-unit-channel ci-unit-spine: ci-unit-%: ci-lock
	$(call ci_run,bash tests/unit/$*/run.sh,PASS|FAIL)
	$(ci_pass)

# The top-level bench with one filter lane
ci-one_lane: ci-lock
	$(call ci_run,bash tests/one_lane/run.sh,^one_lane: |ONE LANE)
	$(call ci_verdict,ONE LANE PASS)
	$(ci_pass)

# Solver result latency
ci-solver_latency: ci-lock
	$(call ci_run,OUT=$(CI_DIR)/solver_latency scripts/solver_latency/run.sh,^solver_latency: |LATENCY)
	$(call ci_verdict,SOLVER LATENCY PASS)
	$(ci_pass)

# Sign-off
# Rebuild both levels to GDS and their views, then run the sign-off command at each level and the
# project's own checks. The partition's steps run beside the top's build, and the top's sign-off
# beside its own checks. Every step runs, and the summary names each one that failed.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv from this run.
SIGNOFF_LOGS := $(BUILD)/signoff_run
SIGNOFF_FLAGS ?=
SIGNOFF_CHANNEL_STEPS := \
  "signoff-apec_channel|signoff run signoff/apec_channel.toml -j 8 $(SIGNOFF_FLAGS)" \
  "scan-apec_channel|$(MAKE) --no-print-directory BLOCK=apec_channel CHECKED_DB=$(BUILD)/apec_channel/6_final.odb check-scan" \
  "reset-apec_channel|$(MAKE) --no-print-directory BLOCK=apec_channel CHECKED_DB=$(BUILD)/apec_channel/6_final.odb check-reset" \
  "stage_floors-apec_channel|BUILD=$(BUILD) scripts/stage_floors/run.sh apec_channel" \
  "correlation-apec_channel|BUILD=$(BUILD) scripts/correlation/run.sh --record apec_channel" \
  "em-apec_channel|scripts/em/run.sh $(BUILD)/apec_channel/6_final.odb" \
  "scan_enable-apec_channel|BUILD=$(BUILD) scripts/scan_enable/run.sh apec_channel" \
  "solver_latency|scripts/solver_latency/run.sh"
SIGNOFF_TOP_CHECKS := \
  "launch_registers|scripts/launch_registers/run.sh $(BUILD)/apec/1_synth.v $(BUILD)/apec/6_final.v" \
  "scan-apec|$(MAKE) --no-print-directory BLOCK=apec CHECKED_DB=$(BUILD)/apec/6_final.odb check-scan" \
  "reset-apec|$(MAKE) --no-print-directory BLOCK=apec CHECKED_DB=$(BUILD)/apec/6_final.odb check-reset" \
  "scan_enable-apec|BUILD=$(BUILD) scripts/scan_enable/run.sh apec" \
  "hold_share|scripts/hold_share/run.sh $(BUILD)/apec_channel/6_final.odb $(BUILD)/apec/6_final.odb" \
  "stage_floors-apec|BUILD=$(BUILD) scripts/stage_floors/run.sh apec" \
  "correlation-apec|BUILD=$(BUILD) scripts/correlation/run.sh --record apec" \
  "em-apec|scripts/em/run.sh $(BUILD)/apec/6_final.odb" \
  "tm2_spacing|scripts/tm2_spacing/run.sh $(BUILD)/apec/6_final.gds" \
  "flat_timing|scripts/flat_timing/run.sh"
SIGNOFF_TOP_STEPS := "signoff-apec|signoff run signoff/apec.toml -j 8 $(SIGNOFF_FLAGS)"

# Run steps one after another, each into its own log, and mark each that fails
define signoff_steps
for step in $(1); do \
  name=$${step%%|*}; command=$${step#*|}; \
  echo "signoff: $$name started"; \
  if bash -c "$$command" > $(SIGNOFF_LOGS)/$$name.log 2>&1; then \
    echo "signoff: $$name passed, $$(tail -1 $(SIGNOFF_LOGS)/$$name.log)"; \
  else \
    echo "signoff: $$name failed, $$(tail -1 $(SIGNOFF_LOGS)/$$name.log)"; touch $(SIGNOFF_LOGS)/$$name.failed; \
  fi; \
done
endef

.PHONY: signoff
signoff:
	$(call block_make,apec_channel) gds views
	@rm -rf $(SIGNOFF_LOGS)
	@mkdir -p $(SIGNOFF_LOGS)
	@{ $(call signoff_steps,$(SIGNOFF_CHANNEL_STEPS)); } & channel=$$!; \
	  $(call block_make,apec) gds views || touch $(SIGNOFF_LOGS)/build-apec.failed; \
	  wait $$channel; \
	  if [ ! -f $(SIGNOFF_LOGS)/build-apec.failed ]; then \
	    { $(call signoff_steps,$(SIGNOFF_TOP_STEPS)); } & top=$$!; \
	    $(call signoff_steps,$(SIGNOFF_TOP_CHECKS)); \
	    wait $$top; \
	  fi; \
	  failed=$$(cd $(SIGNOFF_LOGS) && ls *.failed 2>/dev/null | sed 's/\.failed$$//' | tr '\n' ' ' | sed 's/ $$//'); \
	  echo "signoff: $$(echo $$failed | wc -w) steps failed $${failed:+($$failed)}, logs in $(SIGNOFF_LOGS)"; \
	  [ -z "$$failed" ]

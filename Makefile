# Fanning-FBC implementation flow

BUILD := build
PERIOD_PS := 937
OPENROAD := openroad -no_init -exit -threads 4
STA := sta -no_init -exit
YOSYS := yosys -q

RTL := $(sort $(wildcard rtl/*.sv))
FLOW_LIB := flow/lib/platform.tcl flow/lib/setup.tcl

# A level's flow constraints and the common file that they source
sdc_files = $(wildcard constraints/$(1)_flow.sdc constraints/$(1)_common.sdc)
SDC_fbc_enc := constraints/fbc_enc_flow.sdc
SDC_fbc := constraints/fbc_flow.sdc
BLACK_BOXES_fbc := fbc_enc
CLOCK_LIB_fbc_enc := flow/lib/clock.tcl flow/lib/scan_enable.tcl
CLOCK_LIB_fbc := flow/lib/clock.tcl flow/lib/scan_enable.tcl

.PHONY: all synth floorplan place cts route gds views check images slvt ci-flow ci clean FORCE
.DELETE_ON_ERROR:

all: gds views

# Stamp a stage with the hash of its inputs' content
# The stamp is rewritten only when the hash changes, so a stage is redone for
# new content and never for a new date alone.
define stamp
	@mkdir -p $(@D)/logs
	@new=$$(cat $(filter-out FORCE,$^) | sha256sum | cut -c1-64); \
	if [ ! -f $@ ] || [ "$$(cat $@)" != "$$new" ]; then echo $$new > $@; fi
endef

# Run one OpenROAD stage and show its log's end if it fails
define run_openroad
	@echo "== $(1) $(2)"
	@LEVEL=$(1) SDC=$(SDC_$(1)) $(OPENROAD) $(3) > $(BUILD)/$(1)/logs/$(2).log 2>&1 \
	  || { tail -25 $(BUILD)/$(1)/logs/$(2).log; exit 1; }
	@if [ -f $(BUILD)/$(1)/$(2).rpt ]; then head -7 $(BUILD)/$(1)/$(2).rpt; fi
endef

# Synthesis of a level
define synth_rules
$(BUILD)/$(1)/1_synth.hash: flow/synth.tcl flow/lib/platform.tcl $(RTL) FORCE
	$$(stamp)

$(BUILD)/$(1)/1_synth.v: $(BUILD)/$(1)/1_synth.hash
	@echo "== $(1) 1_synth"
	@LEVEL=$(1) PERIOD_PS=$(PERIOD_PS) BLACK_BOXES="$(BLACK_BOXES_$(1))" \
	  $(YOSYS) -c flow/synth.tcl -l $(BUILD)/$(1)/logs/1_synth.log > /dev/null 2>&1 \
	  || { tail -25 $(BUILD)/$(1)/logs/1_synth.log; exit 1; }
	@grep -E "cells$$$$" $(BUILD)/$(1)/synth_stat.txt | tail -1

# Stamp the netlist by its content, so a change of RTL that leaves a level's
# netlist as it was redoes no later stage
$(BUILD)/$(1)/1_synth.sum: $(BUILD)/$(1)/1_synth.v
	@new=$$$$(sha256sum < $$< | cut -c1-64); \
	if [ ! -f $$@ ] || [ "$$$$(cat $$@)" != "$$$$new" ]; then echo $$$$new > $$@; fi
endef

# One OpenROAD stage: level, stage, script, upstream stamp, upstream file, other inputs
define stage_rules
$(BUILD)/$(1)/$(2).hash: $(3) $(FLOW_LIB) flow/$(1)/setup.tcl $(call sdc_files,$(1)) $(BUILD)/$(1)/$(4) $(6) FORCE
	$$(stamp)

$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).hash | $(5)
	$$(call run_openroad,$(1),$(2),$(3))
endef

# The stages of a level
define level_rules
$(eval $(call synth_rules,$(1)))
$(eval $(call stage_rules,$(1),2_1_floorplan,flow/$(1)/floorplan.tcl,1_synth.sum,$(BUILD)/$(1)/1_synth.v,flow/lib/floorplan.tcl $(2)))
$(eval $(call stage_rules,$(1),2_2_pdn,flow/$(1)/pdn.tcl,2_1_floorplan.hash,$(BUILD)/$(1)/2_1_floorplan.odb,))
$(eval $(call stage_rules,$(1),2_3_scan,flow/scan/swap.tcl,2_2_pdn.hash,$(BUILD)/$(1)/2_2_pdn.odb,))
$(eval $(call stage_rules,$(1),3_1_global_place,flow/lib/global_place.tcl,2_3_scan.hash,$(BUILD)/$(1)/2_3_scan.odb,))
$(eval $(call stage_rules,$(1),3_2_stitch,flow/scan/stitch.tcl,3_1_global_place.hash,$(BUILD)/$(1)/3_1_global_place.odb,))
$(eval $(call stage_rules,$(1),3_place,flow/lib/place.tcl,3_2_stitch.hash,$(BUILD)/$(1)/3_2_stitch.odb,))
$(eval $(call stage_rules,$(1),4_cts,flow/$(1)/clock.tcl,3_place.hash,$(BUILD)/$(1)/3_place.odb,$(CLOCK_LIB_$(1))))
$(eval $(call stage_rules,$(1),5_1_grt,flow/lib/global_route.tcl,4_cts.hash,$(BUILD)/$(1)/4_cts.odb,))
$(eval $(call stage_rules,$(1),5_2_route,flow/lib/route.tcl,5_1_grt.hash,$(BUILD)/$(1)/5_1_grt.odb,))
$(eval $(call stage_rules,$(1),5_3_eco,flow/lib/eco.tcl,5_2_route.hash,$(BUILD)/$(1)/5_2_route.odb,flow/lib/eco_route.tcl flow/lib/eco_timing.tcl))
$(eval $(call stage_rules,$(1),6_final,flow/lib/final.tcl,5_3_eco.hash,$(BUILD)/$(1)/5_3_eco.odb,))

# Stream the final level, with the blocks' layouts in it
$(BUILD)/$(1)/6_gds.hash: flow/lib/stream.sh $(BUILD)/$(1)/6_final.hash $(3) FORCE
	$$(stamp)

$(BUILD)/$(1)/6_final.gds: $(BUILD)/$(1)/6_gds.hash | $(BUILD)/$(1)/6_final.odb $(4)
	@flow/lib/stream.sh $(1) $(5)

.PHONY: $(1)-synth $(1)-floorplan $(1)-place $(1)-cts $(1)-route $(1)-final $(1)-gds $(1)-check
$(1)-synth: $(BUILD)/$(1)/1_synth.v
$(1)-floorplan: $(BUILD)/$(1)/2_3_scan.odb
$(1)-place: $(BUILD)/$(1)/3_place.odb
$(1)-cts: $(BUILD)/$(1)/4_cts.odb
$(1)-route: $(BUILD)/$(1)/5_2_route.odb
$(1)-final: $(BUILD)/$(1)/6_final.odb
$(1)-gds: $(BUILD)/$(1)/6_final.gds
$(1)-check: $(BUILD)/$(1)/3_place.odb
	@echo "== $(1) floorplan check"
	@LEVEL=$(1) SDC=$(SDC_$(1)) STAGE=3_place $(OPENROAD) scripts/check_floorplan.tcl \
	  > $(BUILD)/$(1)/logs/check_floorplan.log 2>&1 \
	  || { grep -E "FAIL|Error" $(BUILD)/$(1)/logs/check_floorplan.log; exit 1; }
	@grep -E "^(PASS|FAIL)" $(BUILD)/$(1)/logs/check_floorplan.log | tail -1
endef

# The partition's views for the top, one corner a session
# The final database gives them; VIEWS_STAGE=4_cts lets the top start from
# the clock tree database before the partition is routed. Views of a placed
# database would carry its unbuffered clock net, which the top's tree builder
# then balances against.
VIEWS_STAGE := 6_final

$(BUILD)/fbc_enc/views.hash: flow/lib/views.tcl $(FLOW_LIB) flow/fbc_enc/setup.tcl constraints/fbc_enc_views.sdc $(BUILD)/fbc_enc/$(VIEWS_STAGE).hash FORCE
	$(stamp)

$(BUILD)/fbc_enc/views/fbc_enc.lef: $(BUILD)/fbc_enc/views.hash | $(BUILD)/fbc_enc/$(VIEWS_STAGE).odb
	@echo "== fbc_enc views from $(VIEWS_STAGE)"
	@mkdir -p $(@D)
	@for corner in ss ff tt; do \
	  CORNER=$$corner STAGE=$(VIEWS_STAGE) LEVEL=fbc_enc SDC=$(SDC_fbc_enc) $(OPENROAD) flow/lib/views.tcl \
	    > $(BUILD)/fbc_enc/logs/views_$$corner.log 2>&1 \
	    || { tail -25 $(BUILD)/fbc_enc/logs/views_$$corner.log; exit 1; }; \
	done
	@ls $(@D)

# The top's own views for the chip, one corner a session, from its final database
$(BUILD)/fbc/views.hash: flow/lib/views.tcl $(FLOW_LIB) flow/fbc/setup.tcl constraints/fbc_views.sdc $(BUILD)/fbc/6_final.hash FORCE
	$(stamp)

$(BUILD)/fbc/views/fbc.lef: $(BUILD)/fbc/views.hash | $(BUILD)/fbc/6_final.odb
	@echo "== fbc views from 6_final"
	@mkdir -p $(@D)
	@for corner in ss ff tt; do \
	  CORNER=$$corner STAGE=6_final LEVEL=fbc SDC=$(SDC_fbc) $(OPENROAD) flow/lib/views.tcl \
	    > $(BUILD)/fbc/logs/views_$$corner.log 2>&1 \
	    || { tail -25 $(BUILD)/fbc/logs/views_$$corner.log; exit 1; }; \
	done
	@ls $(@D)

$(eval $(call level_rules,fbc_enc,,,,))
$(eval $(call level_rules,fbc,$(BUILD)/fbc_enc/views.hash,$(BUILD)/fbc_enc/6_gds.hash,$(BUILD)/fbc_enc/6_final.gds,$(BUILD)/fbc_enc/views/fbc_enc.lef $(BUILD)/fbc_enc/6_final.gds))
$(BUILD)/fbc/2_1_floorplan.odb: | $(BUILD)/fbc_enc/views/fbc_enc.lef

# Both levels by stage
synth: fbc_enc-synth fbc-synth
floorplan: fbc_enc-floorplan fbc-floorplan
place: fbc_enc-place fbc-place
cts: fbc_enc-cts fbc-cts
route: fbc_enc-route fbc-route
gds: fbc_enc-gds fbc-gds
views: $(BUILD)/fbc_enc/views/fbc_enc.lef
check: fbc_enc-check fbc-check

# Layout pictures of a stage of both levels, the final one unless IMAGE_STAGE names another
IMAGE_STAGE := 6_final
images: $(BUILD)/fbc_enc/$(IMAGE_STAGE).odb $(BUILD)/fbc/$(IMAGE_STAGE).odb
	@for level in fbc_enc fbc; do \
	  LEVEL=$$level STAGE=$(IMAGE_STAGE) IMAGE=$(BUILD)/$$level/$(IMAGE_STAGE).png QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) flow/lib/image.tcl > $(BUILD)/$$level/logs/image.log 2>&1 \
	    || { tail -5 $(BUILD)/$$level/logs/image.log; exit 1; }; \
	done
	@convert $(BUILD)/fbc/$(IMAGE_STAGE).png -resize 480x $(BUILD)/fbc/$(IMAGE_STAGE)_small.png
	@ls $(BUILD)/*/$(IMAGE_STAGE)*.png

# Partition through global placement and stitching, held to the constraint and supply checks
ci-flow: $(BUILD)/fbc_enc/3_2_stitch.odb
	@echo "== fbc_enc flow checks"
	@LEVEL=fbc_enc SDC=$(SDC_fbc_enc) STAGE=3_2_stitch $(OPENROAD) flow/lib/checks.tcl \
	  > $(BUILD)/fbc_enc/logs/checks.log 2>&1 \
	  || { grep -E "FAIL|Error" $(BUILD)/fbc_enc/logs/checks.log; exit 1; }
	@grep -E "^(PASS|FAIL)" $(BUILD)/fbc_enc/logs/checks.log
	@echo "== fbc_enc flow checks on constraints that match nothing"
	@LEVEL=fbc_enc SDC=tests/cases/unmatched.sdc STAGE=3_2_stitch $(OPENROAD) flow/lib/checks.tcl \
	  > $(BUILD)/fbc_enc/logs/checks_unmatched.log 2>&1 \
	  && { echo "FAIL: the flow checks passed constraints that match nothing"; exit 1; } || true
	@grep -q "^FAIL constraints: 4 " $(BUILD)/fbc_enc/logs/checks_unmatched.log \
	  || { echo "FAIL: the flow checks did not count the four unmatched constraints"; \
	       grep -E "FAIL|Error|STA-" $(BUILD)/fbc_enc/logs/checks_unmatched.log; exit 1; }
	@grep -E "^FAIL constraints" $(BUILD)/fbc_enc/logs/checks_unmatched.log

# Hand-off views of each level, with the closing run's drop maps and isolation log
HANDOFF := $(BUILD)/handoff
RUN := unnamed
RC_CORNERS := typical

# Parasitics of the final level at each extraction corner, one session a corner
define spef_rules
$(BUILD)/$(1)/spef.hash: flow/lib/extract_corners.tcl flow/lib/platform.tcl $(BUILD)/$(1)/6_final.hash FORCE
	$$(stamp)

$(BUILD)/$(1)/6_final_%.spef: $(BUILD)/$(1)/spef.hash | $(BUILD)/$(1)/6_final.odb
	@echo "== $(1) parasitics at $$*"
	@BUILD=$(BUILD) LEVEL=$(1) RC_CORNER=$$* $(OPENROAD) flow/lib/extract_corners.tcl \
	  > $(BUILD)/$(1)/logs/extract_$$*.log 2>&1 \
	  || { tail -25 $(BUILD)/$(1)/logs/extract_$$*.log; exit 1; }
endef
$(eval $(call spef_rules,fbc_enc))
$(eval $(call spef_rules,fbc))
HANDOFF_SPEF := $(foreach level,fbc_enc fbc,$(foreach corner,$(RC_CORNERS),$(BUILD)/$(level)/6_final_$(corner).spef))

# Copy the views, the constraints of every mode and the power intent, and write the manifest
define handoff_collect
	@echo "== handoff collect, run $(RUN)"
	@python3 scripts/handoff.py --build $(BUILD) --out $(HANDOFF) --run "$(RUN)" \
	  --rc-corners $(RC_CORNERS)
endef

# Modes of a level, from its constraints files
sdc_modes = $(filter-out common flow views enc_%,$(patsubst constraints/$(1)_%.sdc,%,$(wildcard constraints/$(1)_*.sdc)))

# Read each level's LEF and Liberty back against its netlist, in a session of its own,
# then each mode's stand-alone constraints against the flow's
define handoff_check
	@for level in fbc_enc fbc; do \
	  echo "== handoff read-back of $$level"; \
	  mkdir -p $(BUILD)/$$level/logs; \
	  LEVEL=$$level VIEWS=$(HANDOFF)/$$level NETLIST=$(HANDOFF)/$$level/$$level.v $(OPENROAD) scripts/check_views.tcl \
	    > $(BUILD)/$$level/logs/check_views.log 2>&1 \
	    || { grep -E "^(FAIL|Error)" $(BUILD)/$$level/logs/check_views.log || tail -20 $(BUILD)/$$level/logs/check_views.log; exit 1; }; \
	  grep -E "^(PASS|OPEN)" $(BUILD)/$$level/logs/check_views.log; \
	done
	@status=0; \
	for item in $(foreach level,fbc_enc fbc,$(addprefix $(level):,$(call sdc_modes,$(level)))); do \
	  level=$${item%%:*}; mode=$${item#*:}; \
	  echo "== handoff constraints of $$level $$mode"; \
	  LEVEL=$$level MODE=$$mode HANDOFF=$(HANDOFF) RC_CORNER=$(firstword $(RC_CORNERS)) CHECK_OUT=$(BUILD)/$$level/check_sdc \
	    $(STA) scripts/check_sdc.tcl > $(BUILD)/$$level/logs/check_sdc_$$mode.log 2>&1 || status=1; \
	  grep -E "^(PASS|FAIL)" $(BUILD)/$$level/logs/check_sdc_$$mode.log || { tail -20 $(BUILD)/$$level/logs/check_sdc_$$mode.log; status=1; }; \
	done; \
	exit $$status
endef

.PHONY: handoff handoff-collect handoff-check
handoff: gds $(BUILD)/fbc_enc/views/fbc_enc.lef $(BUILD)/fbc/views/fbc.lef $(HANDOFF_SPEF)
	$(handoff_collect)
	$(handoff_check)

# Both steps alone, on levels that are already built
handoff-collect:
	$(handoff_collect)

handoff-check:
	$(handoff_check)

# Sign-off run of one level, its exit status kept so that every run goes to its end
SIGNOFF_ARGS :=
.PHONY: signoff-fbc_enc signoff-fbc
signoff-fbc_enc: fbc_enc-gds $(BUILD)/fbc_enc/views/fbc_enc.lef
	@mkdir -p $(BUILD)/signoff
	@signoff run -j 6 signoff/fbc_enc.toml $(SIGNOFF_ARGS) --out $(BUILD)/signoff/fbc_enc; \
	echo $$? > $(BUILD)/signoff/fbc_enc.status

signoff-fbc: fbc-gds $(BUILD)/fbc/views/fbc.lef
	@mkdir -p $(BUILD)/signoff
	@signoff run -j 12 signoff/fbc.toml $(SIGNOFF_ARGS) --out $(BUILD)/signoff/fbc; \
	echo $$? > $(BUILD)/signoff/fbc.status

# Every level from its sources to GDS and both sign-off runs whole, the
# partition's while the top is built, then the project's checks and the
# hand-off views, which take the checks' drop maps and isolation log
# The top's run starts only after the partition's has ended, because its
# levels check reads the partition's verdict. A top already built would
# otherwise be judged while the partition's run is still going.
.PHONY: signoff
signoff:
	@rm -f $(BUILD)/signoff/fbc_enc.status $(BUILD)/signoff/fbc.status
	@$(MAKE) -j 2 signoff-fbc_enc fbc-gds $(BUILD)/fbc/views/fbc.lef
	@$(MAKE) signoff-fbc
	@status=0; \
	for level in fbc_enc fbc; do \
	  verdict=$$(cat $(BUILD)/signoff/$$level.status 2>/dev/null); \
	  echo "== $$level sign-off exit status $${verdict:-missing}"; \
	  [ "$$verdict" = 0 ] || status=1; \
	done; \
	scripts/run_checks.sh || status=1; \
	$(MAKE) handoff || status=1; \
	exit $$status

clean:
	rm -rf $(BUILD)/fbc_enc $(BUILD)/fbc

FORCE:

# Continuous integration: function and sign-off configuration at both levels,
# the partition's flow through placement with its checks, and early sign-off
# on the placed partition and the top's netlist. The top's early run reads
# the partition's views of its placed database, which serve its checks of
# constraints and taps, so CI builds no clock tree or routing.
SIGNOFF := signoff run -j 4
CI_JOBS := 6

.PHONY: ci-steps ci-function-fbc_enc ci-function-fbc ci-views ci-check ci-early-fbc_enc ci-early-fbc

# Run the independent steps side by side, each step's output printed whole
# as it ends. A failed step fails make ci once the running steps have ended.
ci:
	@$(MAKE) -j $(CI_JOBS) --output-sync=target --no-print-directory ci-steps VIEWS_STAGE=3_place

ci-steps: ci-function-fbc_enc ci-function-fbc ci-flow ci-views ci-check ci-early-fbc_enc ci-early-fbc

# Function at both levels
# The top's goals are left out, because its locked die area can only be
# measured on a placed layout, which CI does not build.
ci-function-fbc_enc:
	$(SIGNOFF) signoff/fbc_enc.toml --only lock,design,bench,mutants --out $(BUILD)/signoff/ci-fbc_enc

ci-function-fbc:
	$(SIGNOFF) signoff/fbc.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci-fbc

# Partition's views and floorplan check, after its flow checks
# Each is a make of its own, so only one OpenROAD session runs at a time.
ci-views: ci-flow
	@$(MAKE) --no-print-directory views

ci-check: ci-views
	@$(MAKE) --no-print-directory fbc_enc-check

# Early sign-off of both levels
ci-early-fbc_enc: ci-flow
	$(SIGNOFF) signoff/fbc_enc.toml --early $(BUILD)/fbc_enc/3_2_stitch.odb --out $(BUILD)/signoff/ci-fbc_enc.early

ci-early-fbc: ci-views $(BUILD)/fbc/1_synth.v
	$(SIGNOFF) signoff/fbc.toml --early $(BUILD)/fbc/1_synth.v --out $(BUILD)/signoff/ci-fbc.early

# SLVT share of each level's latest clock tree database
slvt: $(BUILD)/fbc_enc/4_cts.odb $(BUILD)/fbc/4_cts.odb
	@for level in fbc_enc fbc; do \
	  DB=$(BUILD)/$$level/4_cts.odb $(OPENROAD) scripts/check_slvt.tcl > $(BUILD)/$$level/logs/slvt.log 2>&1; \
	  status=$$?; \
	  grep -E "^(slvt|PASS|FAIL)" $(BUILD)/$$level/logs/slvt.log; \
	  [ $$status -eq 0 ] || exit 1; \
	done

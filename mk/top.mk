# Top stages and checks

.PHONY: top-synth top-floorplan top-global top-place top-repair top-cts top-grt top-route top-final \
  top-eco top-eco-final top-eco-round top-clean top-check top-ci-check top-clock top-timing top-early

# Stages on the partition's views
top-synth: eco-source
	$(call ORFS,gastropod_rfi) synth

top-floorplan:
	$(call ORFS,gastropod_rfi) floorplan

top-global:
	$(call ORFS,gastropod_rfi) $(call RESULTS,gastropod_rfi)/3_3_place_gp.odb

top-place:
	$(call ORFS,gastropod_rfi) place

# Setup repair after placement, kept as 3_6_place_repair_timing beside 3_place
top-repair:
	$(call ORFS,gastropod_rfi) place_repair_timing

# Clock tree, global route alone, routing with fill, then the final database and GDS
top-cts:
	$(call ORFS,gastropod_rfi) cts
	$(call DRAW_TRUNKS,gastropod_rfi)

top-grt:
	$(call ORFS,gastropod_rfi) grt

top-route:
	$(call ORFS,gastropod_rfi) route

top-final:
	$(call ORFS,gastropod_rfi) finish

# Scripted ECO on a routed variant, repaired on sign-off's extracted parasitics and saved as
# the fill stage of a new variant: make top-eco ECO_FROM=t2 VARIANT=t2e ECO_SPEF=build/signoff/gastropod_rfi/parasitics
ECO_FROM ?= base
ECO_SPEF ?= $(ROOT)/build/signoff/gastropod_rfi/parasitics
ECO_SPEF_SLOW ?= $(abspath $(ECO_SPEF))/slow_1p08V_125C.spef
ECO_SPEF_FAST ?= $(abspath $(ECO_SPEF))/fast_1p32V_m40C.spef
ECO_START = $(BUILD)/gastropod_rfi/results/ihp-sg13g2/gastropod_rfi/$(ECO_FROM)
top-eco:
	mkdir -p $(call RESULTS,gastropod_rfi) $(call LOGS,gastropod_rfi) \
	  $(BUILD)/gastropod_rfi/reports/ihp-sg13g2/gastropod_rfi/$(VARIANT)
	cp $(ECO_START)/6_final.odb $(call RESULTS,gastropod_rfi)/5_eco_start.odb
	cp $(ECO_START)/6_final.sdc $(call RESULTS,gastropod_rfi)/5_eco_start.sdc
	if [ "$(ECO_FROM)" != "$(VARIANT)" ]; then \
	  cp $(ECO_START)/1_2_yosys.v $(ECO_START)/1_synth.sdc $(call RESULTS,gastropod_rfi)/; fi
	$(call ORFS,gastropod_rfi) run RUN_SCRIPT=$(ROOT)/flow/common/eco.tcl RUN_LOG_NAME_STEM=6_0_eco \
	  RFI_ECO_SPEF_SLOW=$(abspath $(ECO_SPEF_SLOW)) RFI_ECO_SPEF_FAST=$(abspath $(ECO_SPEF_FAST))
	test -s $(call RESULTS,gastropod_rfi)/6_1_fill.odb
	$(call ORFS,gastropod_rfi) do-6_report do-gds

# The ECO in place, the top's last stage in make signoff, in three rounds. The repair
# times each net that it changes or makes by wire load, since sign-off's extraction no
# longer holds for it, so one round can leave misses behind its own changes (s6: a
# fanout buffer of the ECO, sg13g2_buf_1, drove 165 fF once routed, and setup missed
# by 0.248 ns behind it). Each round repairs on the extraction of the one before. On
# release 1.6's top (p16c) the second round's own fanout buffer did the same (205 fF,
# 1.16 ns, -0.777 ns at u_vis_corrector.head[9]), hence the third.
top-eco-final: top-eco-round
	$(call ECO_FINAL,gastropod_rfi,-D partition=$(VARIANT))
	$(call ECO_FINAL,gastropod_rfi,-D partition=$(VARIANT))

# One more round of it on the top's final database
top-eco-round:
	$(call ECO_FINAL,gastropod_rfi,-D partition=$(VARIANT))

# Restart from a stage: make top-clean STAGE=cts (synth, floorplan, place, cts, route, finish)
top-clean:
	$(call ORFS,gastropod_rfi) clean_$(STAGE)

top-check:
	python3 scripts/check_floorplan.py gastropod_rfi $(call RESULTS,gastropod_rfi)/3_place.odb

top-ci-check:
	$(call CI_CHECK,gastropod_rfi)

top-clock:
	$(call CLOCK_REPORT,gastropod_rfi)

top-timing:
	$(call TIMING,gastropod_rfi)

top-early:
	signoff run signoff/gastropod_rfi.toml --early $(call RESULTS,gastropod_rfi)/1_2_yosys.v \
	  --out build/flow/early/gastropod_rfi


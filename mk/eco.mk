# Patched copy of the top's frozen RTL, and the functional ECO of releases 1.4 to 1.6

.PHONY: eco-source eco-synth

ECO_SRC ?= $(ROOT)/build/eco/src

# Release 1.4's raw visibility mode, release 1.7's repair of the dump and abort faults, and
# release 1.8's output space reservation and drop of a done integration while a dump waits
ECO_PATCH_ORDER = raw_dumps_rtl raw_dumps_bench dump_abort_rtl dump_abort_bench dump_hold_rtl dump_hold_bench
ECO_PATCHES ?= $(foreach name,$(ECO_PATCH_ORDER),$(wildcard $(ROOT)/eco/$(name).patch))

# The functional ECO below is no longer part of the build: it runs as released at commit
# 9d97694 (release 1.6), where the patches gave the raw visibility mode alone. The frozen
# release's layout is VARIANT, and the ECO's own variant holds the patched RTL's synthesis
# and every ECO stage's result.
ECO_VARIANT ?= $(VARIANT)_eco
ECO_RESULTS = $(BUILD)/gastropod_rfi/results/ihp-sg13g2/gastropod_rfi/$(ECO_VARIANT)
ECO_LOGS = $(BUILD)/gastropod_rfi/logs/ihp-sg13g2/gastropod_rfi/$(ECO_VARIANT)
ECO_BASE = $(call RESULTS,gastropod_rfi)
ECO_CLOCK_NAMED = u_registers.raw*/CLK u_vis_corrector.dump_raw*/CLK

# Copy the sources that the build and the bench read, and patch the copy.
# The copy's design file names its files from the project's root.
eco-source:
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ROOT)/rtl $(ROOT)/tb $(ROOT)/model $(ROOT)/tests $(ROOT)/design.json $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	  echo "eco: applying $$(basename $$patch)"; \
	  patch -d $(ECO_SRC) -p1 --forward --no-backup-if-mismatch < $$patch || exit 1; \
	done
	python3 $(ROOT)/scripts/eco_design.py $(ECO_SRC)
	@echo "eco: regenerating the copy's cases with its model"
	python3 $(ECO_SRC)/model/gen_cases.py

# Synthesis of the patched RTL, with the flow's own settings, on the top's partition views
eco-synth: eco-source
	rm -f $(ECO_RESULTS)/1_* $(ECO_LOGS)/1_*
	$(MAKE) --no-print-directory -C $(FLOW_HOME) NUM_CORES=$(ECO_CORES) WORK_HOME=$(BUILD)/gastropod_rfi \
	  DESIGN_CONFIG=$(ROOT)/flow/gastropod_rfi/config.mk FLOW_VARIANT=$(ECO_VARIANT) \
	  RTL_DIR=$(ECO_SRC)/rtl $(TOP_PARTITION) synth
	test -s $(ECO_RESULTS)/1_2_yosys.v

# The ECO's routes repeat exactly only at a fixed thread count
ECO_CORES ?= 4
# Signal wire resistance and capacitance per micron of the first round's repair estimate:
# the platform's resistance, and its 0.173 fF/um capacitance times 1.3, the ratio that
# sign-off's extraction gave the ECO's nets in run p17a (flow/gastropod_rfi/eco/repair.tcl)
ECO_WIRE_RC ?= 2.07259E-03 2.25E-04
ECO_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) NUM_CORES=$(ECO_CORES) WORK_HOME=$(BUILD)/gastropod_rfi \
  DESIGN_CONFIG=$(ROOT)/flow/gastropod_rfi/config.mk FLOW_VARIANT=$(ECO_VARIANT) $(TOP_PARTITION) \
  "RFI_ECO_WIRE_RC=$(ECO_WIRE_RC)"
ECO_STAGE = $(ECO_ORFS) run RUN_SCRIPT=$(ROOT)/flow/gastropod_rfi/eco/$(1).tcl RUN_LOG_NAME_STEM=eco_$(2)
ECO_LIBERTY = $(PLATFORM_LIB)/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib \
  $(TOP_VIEWS)/rfi_partition_typ.lib
PLATFORM_LIB = $(FLOW_HOME)/platforms/ihp-sg13g2/lib

.PHONY: eco eco-netlist eco-layout eco-timing eco-report

# Copy the changed registers' fan-in cones from the patched synthesis into the released
# layout, and sweep the gates that then drive nothing
eco-netlist:
	test -s $(ECO_RESULTS)/1_2_yosys.v
	test -s $(ECO_BASE)/6_final.odb
	cp $(ECO_BASE)/6_final.odb $(ECO_RESULTS)/eco_0_start.odb
	cp $(ECO_BASE)/6_final.sdc $(ECO_RESULTS)/eco_0_start.sdc
	yosys -q -p "$(foreach lib,$(ECO_LIBERTY),read_liberty -lib $(lib);) read_verilog $(ECO_RESULTS)/1_2_yosys.v; \
	  hierarchy -top gastropod_rfi; write_json $(ECO_RESULTS)/eco_synth.json"
	python3 $(ROOT)/flow/gastropod_rfi/eco/cones.py $(ECO_RESULTS)/eco_synth.json $(ECO_RESULTS)/eco_patch.tcl

# Every edit on the released layout in one session, which the incremental global route
# needs, with a database after each stage, then the final database, GDS and netlist
eco-layout:
	$(call ECO_STAGE,eco,layout) RFI_ECO_PATCH=$(ECO_RESULTS)/eco_patch.tcl
	test -s $(ECO_RESULTS)/6_1_fill.odb
	$(ECO_ORFS) do-6_report do-gds
	test -s $(ECO_RESULTS)/6_final.gds

# A timing round on sign-off's extraction of the first round's layout: the ECO's own cells
# and nets repaired, the rest held, the changed nets routed again. The placement estimate
# of the first round's repair missed long new nets (s13_eco2: +0.441 ns estimated, -0.913 ns
# at sign-off on u_vis_corrector.dump_passed).
ECO_EXTRACTION = $(BUILD)/gastropod_rfi/eco_extraction/$(ECO_VARIANT)
eco-timing:
	openroad -python -exit $(ROOT)/flow/gastropod_rfi/eco/report.py $(ECO_BASE)/6_final.odb \
	  $(ECO_RESULTS)/6_final.odb $(ECO_LOGS)/eco_round_1 > $(ECO_LOGS)/eco_round_1.log 2>&1 || { tail -20 $(ECO_LOGS)/eco_round_1.log; exit 1; }
	-signoff run signoff/gastropod_rfi_eco.toml -D variant=$(VARIANT) -D partition=$(VARIANT) -D eco=$(ECO_VARIANT) \
	  --only parasitics --out $(ECO_EXTRACTION) -j $(ECO_CORES)
	test -s $(ECO_EXTRACTION)/parasitics/slow_1p08V_125C.spef
	test -s $(ECO_EXTRACTION)/parasitics/fast_1p32V_m40C.spef
	cp $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/eco_5_routed.odb
	rm -f $(ECO_RESULTS)/6_1_fill.odb
	$(call ECO_STAGE,timing,timing) RFI_ECO_CELLS=$(ECO_LOGS)/eco_round_1/eco_cells.csv \
	  RFI_ECO_SPEF_SLOW=$(ECO_EXTRACTION)/parasitics/slow_1p08V_125C.spef \
	  RFI_ECO_SPEF_FAST=$(ECO_EXTRACTION)/parasitics/fast_1p32V_m40C.spef
	test -s $(ECO_RESULTS)/6_1_fill.odb
	$(ECO_ORFS) do-6_report do-gds
	test -s $(ECO_RESULTS)/6_final.gds

# Cells and nets changed against the released layout; fails on a moved cell or a changed trunk
eco-report:
	openroad -python -exit $(ROOT)/flow/gastropod_rfi/eco/report.py $(ECO_BASE)/6_final.odb \
	  $(ECO_RESULTS)/6_final.odb $(ECO_LOGS)/eco_report > $(ECO_LOGS)/eco_report.log 2>&1 || { tail -20 $(ECO_LOGS)/eco_report.log; exit 1; }
	grep -v "^\[" $(ECO_LOGS)/eco_report.log | tail -12

# The whole ECO on VARIANT's routed top, into ECO_VARIANT
eco:
	rm -rf $(foreach kind,results logs reports objects,$(BUILD)/gastropod_rfi/$(kind)/ihp-sg13g2/gastropod_rfi/$(ECO_VARIANT))
	$(MAKE) --no-print-directory eco-synth eco-netlist eco-layout eco-timing eco-report VARIANT=$(VARIANT)

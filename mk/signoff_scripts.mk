# Own sign-off checks of the final layouts

CHECKS ?= $(ROOT)/build/checks/$(VARIANT)
FINAL_STAGE ?= 6_final
PARTITION_FINAL ?= $(BUILD)/rfi_partition/results/ihp-sg13g2/rfi_partition/$(VARIANT)/$(FINAL_STAGE)
TOP_FINAL ?= $(BUILD)/gastropod_rfi/results/ihp-sg13g2/gastropod_rfi/$(VARIANT)/$(FINAL_STAGE)
STA_THREADS ?= 2
CONSTRAINTS ?= $(ROOT)/constraints

# Netlists with the antenna diodes that the SPEF loads, and the SPEF of each level;
# CORNER in a SPEF path stands for slow or fast
PARTITION_NETLIST ?= $(CHECKS)/rfi_partition_final.v
TOP_NETLIST ?= $(CHECKS)/gastropod_rfi_final.v
PARTITION_SPEF ?= $(PARTITION_FINAL).spef
TOP_SPEF ?= $(TOP_FINAL).spef
FLAT = RFI_TOP_NETLIST=$(TOP_NETLIST) RFI_PARTITION_NETLIST=$(PARTITION_NETLIST) \
  RFI_TOP_SPEF=$$(echo $(TOP_SPEF) | sed s/CORNER/$$corner/g) \
  RFI_PARTITION_SPEF=$$(echo $(PARTITION_SPEF) | sed s/CORNER/$$corner/g)

.PHONY: flat-timing clock-report rule-report topmetal2-check scan-shift own-checks

$(CHECKS)/rfi_partition_final.v: $(PARTITION_FINAL).odb
	mkdir -p $(CHECKS)
	RFI_ODB=$< RFI_NETLIST=$@ openroad -no_init -exit $(ROOT)/scripts/final_netlist.tcl > $@.log 2>&1 || { tail -5 $@.log; exit 1; }

$(CHECKS)/gastropod_rfi_final.v: $(TOP_FINAL).odb
	mkdir -p $(CHECKS)
	RFI_ODB=$< RFI_NETLIST=$@ openroad -no_init -exit $(ROOT)/scripts/final_netlist.tcl > $@.log 2>&1 || { tail -5 $@.log; exit 1; }

# Flat setup and hold of both levels, each mode and corner in its own session
flat-timing: $(PARTITION_NETLIST) $(TOP_NETLIST)
	mkdir -p $(CHECKS)
	rm -f $(CHECKS)/flat_timing_summary.txt
	@status=0; for mode in func shift; do for corner in slow fast; do \
	  echo "Flat timing $$mode $$corner"; \
	  $(FLAT) RFI_MODE=$$mode RFI_CORNER=$$corner RFI_SDC=$(CONSTRAINTS)/gastropod_rfi.$$mode.sdc \
	    sta -no_init -threads $(STA_THREADS) -exit $(ROOT)/scripts/flat_timing.tcl \
	    > $(CHECKS)/flat_timing_$${mode}_$$corner.log 2>&1 || status=1; \
	  grep -h -e "^SUMMARY" -e "^BOUNDARY" -e "^FAIL" -e "^PASS" $(CHECKS)/flat_timing_$${mode}_$$corner.log \
	    >> $(CHECKS)/flat_timing_summary.txt || status=1; \
	done; done; \
	cat $(CHECKS)/flat_timing_summary.txt; exit $$status

# Clock insertion and skew to every flop and SRAM, both levels at once, one corner a session
clock-report: $(PARTITION_NETLIST) $(TOP_NETLIST)
	mkdir -p $(CHECKS)
	@status=0; for corner in slow fast; do \
	  echo "Clock report $$corner"; \
	  $(FLAT) RFI_CORNER=$$corner RFI_SDC=$(CONSTRAINTS)/gastropod_rfi.func.sdc \
	    sta -no_init -threads $(STA_THREADS) -exit $(ROOT)/scripts/clock_report.tcl \
	    > $(CHECKS)/clock_report_$$corner.log 2>&1 || status=1; \
	  if grep -q "^CLOCK" $(CHECKS)/clock_report_$$corner.log; then sed -n '/^CLOCK/,$$p' $(CHECKS)/clock_report_$$corner.log; \
	  else tail -5 $(CHECKS)/clock_report_$$corner.log; status=1; fi; \
	done; exit $$status

# Manufacturability rules of each level, with the clock report beside them
rule-report:
	mkdir -p $(CHECKS)
	@status=0; for level in partition top; do \
	  case $$level in partition) layout=$(PARTITION_FINAL).odb;; *) layout=$(TOP_FINAL).odb;; esac; \
	  python3 $(ROOT)/scripts/rule_report.py $$layout --report $(CHECKS)/rules_$$level.txt \
	    --clock-report $(CHECKS)/clock_report_slow.log --clock-report $(CHECKS)/clock_report_fast.log || status=1; \
	done; exit $$status

# No TopMetal2 in either level's GDS
topmetal2-check:
	@status=0; for layout in $(PARTITION_FINAL).gds $(TOP_FINAL).gds; do \
	  python3 $(ROOT)/scripts/topmetal2_check.py $$layout || status=1; \
	done; exit $$status

# Shift through the partition's four chains, then through every chain of the whole die
scan-shift:
	python3 $(ROOT)/scripts/scan_shift/scan_shift.py --top rfi_partition --netlist $(PARTITION_FINAL).v \
	  --build $(CHECKS)/scan_shift_partition
	python3 $(ROOT)/scripts/scan_shift/scan_shift.py --top gastropod_rfi --netlist $(TOP_FINAL).v \
	  --netlist $(PARTITION_FINAL).v --build $(CHECKS)/scan_shift_top

# Every own check; with make -k each runs even when an earlier one fails
own-checks: flat-timing clock-report rule-report topmetal2-check scan-shift

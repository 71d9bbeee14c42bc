# Formal equivalence of the gated partition units

.PHONY: formal-source formal-units formal-units-selftest

FORMAL_RELEASE ?= 8d0e26b
FORMAL_BUILD ?= $(ROOT)/build/formal
FORMAL_SOURCE = $(FORMAL_BUILD)/source
FORMAL_WORK = $(FORMAL_BUILD)/work

# Model and task of each job in tests/formal. A self task compares release 1.5 with itself.
# The whole partition (partition:self, partition:proof, partition:queue_issue) is left out
# of the defaults, because its proof stays undecided after the hour that its task allows.
# correlator:sum_test_inverted proves that the partition's mutant draw's survivor 5 (the
# test enable inverted at the sum gate's SCE pin) changes no output in functional mode.
FORMAL_PROOFS ?= memory_port:self memory_port:proof correlator:self correlator:proof correlator:sum_test_inverted
FORMAL_MUTANTS ?= memory_port:queue_issue memory_port:gain_flag memory_port:response_reply \
  correlator:sum_sample correlator:product_sample

# Copy a unit with one gate enable replaced, and stop unless exactly one line changed
define FORMAL_MUTANT
	mkdir -p $(FORMAL_SOURCE)/$(1)
	sed 's/\(\.enable *\)$(3),/\1$(4),/' $(ROOT)/rtl/partition/$(2) > $(FORMAL_SOURCE)/$(1)/$(2)
	@changed=$$(diff $(ROOT)/rtl/partition/$(2) $(FORMAL_SOURCE)/$(1)/$(2) | grep -c '^>'); \
	  if [ "$$changed" != 1 ]; then echo "FAIL: mutant $(1) changed $$changed lines of $(2), not 1"; exit 1; fi
endef

# Run each job and require the verdict given: PASS for a proof, FAIL with a
# counterexample for a mutant. A time-out, an unknown result or an error fails.
define FORMAL_JOBS
	@mkdir -p $(FORMAL_WORK); failed=0; count=0; \
	for job in $(1); do \
	  model=$${job%%:*}; task=$${job#*:}; name=$${model}_$$task; count=$$((count + 1)); \
	  echo "formal: $$model $$task started at $$(date +%T)"; \
	  start=$$(date +%s); \
	  RFI_ROOT=$(ROOT) RFI_FORMAL_SOURCE=$(FORMAL_SOURCE) sby -f -d $(FORMAL_WORK)/$$name \
	    $(ROOT)/tests/formal/$$model.sby $$task > $(FORMAL_WORK)/$$name.log 2>&1; \
	  status=$$?; \
	  verdict=$$(sed -n 's/.* DONE (\([A-Z]*\), rc=[0-9]*)$$/\1/p' $(FORMAL_WORK)/$$name.log | tail -n 1); \
	  echo "formal: $$model $$task: $${verdict:-no verdict}, sby exit $$status, $$(( $$(date +%s) - start )) s"; \
	  grep -h "Assert failed" $(FORMAL_WORK)/$$name.log | sed 's/.*Assert failed/  assert failed/' | sort -u | head -n 4; \
	  case "$(2):$$verdict:$$status" in \
	    PASS:PASS:0) ;; \
	    FAIL:FAIL:2) grep -q "Assert failed" $(FORMAL_WORK)/$$name.log || { echo "  no counterexample"; failed=$$((failed + 1)); } ;; \
	    *) grep -h "ERROR" $(FORMAL_WORK)/$$name.log | head -n 3; failed=$$((failed + 1)) ;; \
	  esac; \
	done; \
	if [ $$failed != 0 ]; then echo "FAIL: $$failed of $$count jobs did not end $(2)"; exit 1; fi; \
	echo "PASS: all $$count jobs ended $(2)"
endef

# Release 1.5's units from git, renamed beside the working tree's, and the mutants
formal-source:
	@echo "formal: release 1.5's units from $(FORMAL_RELEASE)"
	rm -rf $(FORMAL_SOURCE)
	mkdir -p $(FORMAL_SOURCE)/release_1.5
	@for unit in correlator memory_port partition; do \
	  git -C $(ROOT) show $(FORMAL_RELEASE):rtl/partition/rfi_$$unit.sv > $(FORMAL_SOURCE)/release_1.5/rfi_$$unit.sv \
	    || { echo "FAIL: git show $(FORMAL_RELEASE):rtl/partition/rfi_$$unit.sv"; exit 1; }; \
	  sed -e 's/^module rfi_\(correlator\|memory_port\|partition\)$$/module rfi_\1_r15/' \
	    -e 's/^  rfi_\(correlator\|memory_port\) u_/  rfi_\1_r15 u_/' \
	    $(FORMAL_SOURCE)/release_1.5/rfi_$$unit.sv > $(FORMAL_SOURCE)/release_1.5/rfi_$${unit}_r15.sv; \
	  renamed=$$(grep -c '_r15' $(FORMAL_SOURCE)/release_1.5/rfi_$${unit}_r15.sv); \
	  wanted=$$([ $$unit = partition ] && echo 3 || echo 1); \
	  if [ "$$renamed" != "$$wanted" ]; then echo "FAIL: rfi_$$unit renamed on $$renamed lines, not $$wanted"; exit 1; fi; \
	done
	$(call FORMAL_MUTANT,queue_issue,rfi_memory_port.sv,(issue | push),(issue))
	$(call FORMAL_MUTANT,gain_flag,rfi_memory_port.sv,(gain_flag_set | gain_clear),(gain_flag_set))
	$(call FORMAL_MUTANT,response_reply,rfi_memory_port.sv,(answer_valid),(reply_valid))
	$(call FORMAL_MUTANT,sum_sample,rfi_correlator.sv,(!product_idle),(sample_valid))
	$(call FORMAL_MUTANT,product_sample,rfi_correlator.sv,(sample_valid | !product_idle),(sample_valid))
	mkdir -p $(FORMAL_SOURCE)/sum_test_inverted
	sed '/u_sum_gate (/,/);/ s/\(\.test_enable *\)(test_enable)/\1(!test_enable)/' $(ROOT)/rtl/partition/rfi_correlator.sv \
	  > $(FORMAL_SOURCE)/sum_test_inverted/rfi_correlator.sv
	@changed=$$(diff $(ROOT)/rtl/partition/rfi_correlator.sv $(FORMAL_SOURCE)/sum_test_inverted/rfi_correlator.sv | grep -c '^>'); \
	  if [ "$$changed" != 1 ]; then echo "FAIL: survivor sum_test_inverted changed $$changed lines of rfi_correlator.sv, not 1"; exit 1; fi

# Unbounded proofs of the working tree's units against release 1.5's
formal-units: formal-source
	$(call FORMAL_JOBS,$(FORMAL_PROOFS),PASS)

# Every mutant enable must give a counterexample
formal-units-selftest: formal-source
	$(call FORMAL_JOBS,$(FORMAL_MUTANTS),FAIL)

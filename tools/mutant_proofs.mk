# MUTANT PROOFS: eqcheck of the surviving mutants of tests/mutants against the frozen RTL, from reset
# Each patch is applied to a copy of rtl/ under build/ and synthesized with tools/synth.tcl, which keeps every
# register, and the netlist is compared with gatesyn's reference of rtl/ as committed. The job holds all three
# resets for four rounds of the clocks and takes a clear to win over the edge at which it ends (race: hold),
# which the reset synchronizers give. Unset registers keep eqcheck's default (fixed). Any exit but 0 fails,
# 2 (no answer) too. MUTANT_PROOFS lists the mutants that must pass; MUTANT=NN runs one of any patch.
MUTANT_PROOFS ?= 22 90 98 107 113
MUTANT_DIR = $(BUILD)/mutant_proofs
MUTANT_CPUS ?= 0-3
MUTANT_THREADS ?= 4
MUTANT_WALL_S ?= 600
MUTANT_LIBERTY = $(call equiv_quoted,$(EQUIV_LIBERTY))
MUTANT_ENVIRONMENT = DESIGN=$(DESIGN) RTL_FILES="$(RTL_FILES)" PLATFORM_DIR=$(PLATFORM_DIR) SRAM_VIEWS=$(SRAM_VIEWS) \
  UNPACK_SOURCES=$(UNPACK_SOURCES) DONT_USE_CELLS="$(DONT_USE_CELLS)" MUTANT_CPUS=$(MUTANT_CPUS) \
  MUTANT_THREADS=$(MUTANT_THREADS) MUTANT_WALL_S=$(MUTANT_WALL_S) MUTANT_LIBERTY="$(MUTANT_LIBERTY)"

mutant_patch = $(firstword $(wildcard tests/mutants/$(1)_*.patch) $(wildcard tests/mutants/0$(1)_*.patch))

.PHONY: mutant-proofs mutant-proof mutant-reference
mutant-reference: $(MUTANT_DIR)/reference/reference.v
$(MUTANT_DIR)/reference/reference.v: $(RTL_FILES) $(SRAM_VIEWS)/.done
	mkdir -p $(@D)
	taskset -c $(MUTANT_CPUS) $(SYNTH_TOOL) ref --top $(DESIGN) -G UNPACK_SOURCES=$(UNPACK_SOURCES) \
	  $(addprefix --lib ,$(EQUIV_LIBERTY)) --threads $(MUTANT_THREADS) --findings $(@D)/reference.findings \
	  -o $@ $(RTL_FILES) > $(@D)/reference.log 2>&1 || (tail -20 $(@D)/reference.log; exit 1)

mutant-proof: $(MUTANT_DIR)/reference/reference.v
	@test -n "$(call mutant_patch,$(MUTANT))" || { echo "no patch for mutant $(MUTANT) in tests/mutants"; exit 1; }
	$(MUTANT_ENVIRONMENT) tools/mutant_proofs/prove.sh $(MUTANT) $(call mutant_patch,$(MUTANT)) \
	  $(MUTANT_DIR)/reference $(MUTANT_DIR)/$(MUTANT)

# Every listed proof runs even after a failure, and the target fails if any did.
mutant-proofs: $(MUTANT_DIR)/reference/reference.v
	@status=0; for number in $(MUTANT_PROOFS); do \
	  $(MAKE) --no-print-directory mutant-proof MUTANT=$$number || { status=1; failed="$$failed $$number"; }; \
	done; \
	if [ $$status -ne 0 ]; then echo "mutant proofs failed:$$failed"; else echo "mutant proofs passed: $(MUTANT_PROOFS)"; fi; \
	exit $$status

# Proof that two mutants of the output stage change no output of the patched RTL of release 3.2,
# with both clocks free and from any state after core reset: the valid pipeline without its reset,
# and levels_in_force set from the first pending scale slot alone. It reads the patched copy of
# RTL_DIR and builds ENGINES engines, and passes only if both properties are proved. Included by
# eco/bench.mk.
#
#   make proof-levels      the proof with four engines and with three
#   make proof-levels-bad  the same on a copy whose levels_in_force is set by a core reset; must fail
LEVELS_PROOF_SOURCES = $(foreach file,$(shell sed -e 's@//.*@@' $(ECO_RTL_LIST) | grep -v '^+'),$(patsubst $(ECO_DIR)/rtl/%,$(1)/%,$(file))) \
	tb/ldet_cell_models.v macros/fakeregfile_64x64.v scripts/levels_proof/ldet_levels_proof.sv

# The keep on the output stage's read word would hold every engine in the model. It changes no
# logic, so it is dropped before the cleanup cuts the model down to the property's cone.
# $(call levels_proof,RTL_DIR,OUT_DIR,ENGINES,PDR_OPTIONS)
levels_proof = mkdir -p $(2); \
	yosys -q -l $(2)/model.log -p "read_slang --ignore-assertions --ignore-timing $(call LEVELS_PROOF_SOURCES,$(1)) \
		-G ENGINES=$(3) --top ldet_levels_proof_top; hierarchy -top ldet_levels_proof_top; proc; flatten; \
		expose w:*proof_bad; setattr -unset keep w:*; opt_clean -purge; tee -q -o $(2)/cone.txt select -list t:\$$dff; \
		memory; opt -full; clk2fflogic; opt -fast; techmap; opt -fast; \
		dfflegalize -cell \$$_DFF_P_ 01; abc -g AND; opt_clean; \
		write_aiger -zinit -map $(2)/model.map $(2)/model.aig" || exit 1; \
	outputs=$$(grep -c "^output" $(2)/model.map); \
	[ "$$outputs" -eq 2 ] || { echo "FAIL: $$outputs properties in the model, not 2"; exit 1; }; \
	timeout $(PROOF_TIMEOUT) yosys-abc -c "read_aiger $(2)/model.aig; strash; scleanup; pdr $(4)" > $(2)/pdr.log 2>&1; \
	grep -E "asserted|Properties:|Property proved" $(2)/pdr.log || echo "FAIL: the model checker ended without a verdict"

.PHONY: proof-levels proof-levels-bad

proof-levels: eco-sources
	@for engines in 4 3; do \
		$(call levels_proof,$(ECO_DIR)/rtl,$(PROOF_DIR)/levels_$$engines,$$engines,-a); \
		grep -q "Properties:  All = 2. Proved = 2. Disproved = 0. Undecided = 0." $(PROOF_DIR)/levels_$$engines/pdr.log \
			|| { echo "FAIL: the two mutants are not proved harmless with $$engines engines"; exit 1; }; \
		echo "the valid pipeline without reset and levels_in_force from the first slot alone change no output with $$engines engines"; \
	done

proof-levels-bad: eco-sources tests/cases/levels_reset_open.patch
	@rm -rf $(PROOF_DIR)/levels_bad && mkdir -p $(PROOF_DIR)/levels_bad && cp -r $(ECO_DIR)/rtl $(PROOF_DIR)/levels_bad/rtl
	@patch -s -p1 -d $(PROOF_DIR)/levels_bad < tests/cases/levels_reset_open.patch || exit 1
	@$(call levels_proof,$(PROOF_DIR)/levels_bad/rtl,$(PROOF_DIR)/levels_bad,4,)
	@grep -q "Output 0 of miter .* was asserted in frame" $(PROOF_DIR)/levels_bad/pdr.log \
		|| { echo "the proof missed a levels_in_force set by a core reset"; exit 1; }
	@echo "the proof rejects a levels_in_force set by a core reset"

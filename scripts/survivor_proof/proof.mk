# Proof that four survivors of ldet3's first mutant draw change no output of ldet3, with both
# clocks free apart from the spacing of pclk edges and the length of a core reset. It reads the
# RTL of RTL_DIR (rtl, or a patched copy) and passes only if all seven properties are proved.
SURVIVOR_PROOF_SOURCES = $(foreach file,$(shell sed -e 's@//.*@@' rtl/files3.f | grep -v '^+'),$(patsubst rtl/%,$(1)/%,$(file))) \
	tb/ldet_cell_models.v macros/fakeregfile_64x64.v scripts/survivor_proof/ldet3_survivor_proof.sv

# $(call survivor_proof,RTL_DIR,OUT_DIR,PARAMETERS,PDR_OPTIONS)
survivor_proof = mkdir -p $(2); \
	yosys -q -l $(2)/model.log -p "read_slang --ignore-assertions --ignore-timing $(call SURVIVOR_PROOF_SOURCES,$(1)) \
		$(3) --top ldet3_survivor_proof_top; hierarchy -top ldet3_survivor_proof_top; proc; flatten; \
		setattr -unset keep w:*; opt_clean -purge; memory; opt -full; clk2fflogic; opt -fast; techmap; opt -fast; \
		dfflegalize -cell \$$_DFF_P_ 01; abc -g AND; opt_clean; \
		write_aiger -zinit -map $(2)/model.map $(2)/model.aig" || exit 1; \
	outputs=$$(head -1 $(2)/model.aig | cut -d ' ' -f 5); \
	[ "$$outputs" -eq 7 ] || { echo "FAIL: $$outputs properties in the model, not 7"; exit 1; }; \
	timeout $(PROOF_TIMEOUT) yosys-abc -c "read_aiger $(2)/model.aig; strash; scleanup; pdr $(4)" > $(2)/pdr.log 2>&1; \
	grep -E "asserted|Properties:" $(2)/pdr.log || echo "FAIL: the model checker ended without a verdict"

.PHONY: proof-survivors proof-survivors-bad

proof-survivors:
	@$(call survivor_proof,rtl,$(PROOF_DIR)/survivors,,-a)
	@grep -q "Properties:  All = 7. Proved = 7. Disproved = 0. Undecided = 0." $(PROOF_DIR)/survivors/pdr.log \
		|| { echo "FAIL: the four survivors are not proved harmless"; exit 1; }
	@echo "the copy register, the broadcast strobes, the first units' read buffers and the sample SRAM reads are proved"

# Each case checks only its own property, and must give a counterexample on it: pclk edges four
# core edges apart (the copy register), core resets of two edges (the broadcast strobes), and
# the two broken copies.
survivor_proof_bad = $(call survivor_proof,$(1),$(PROOF_DIR)/$(2),$(3),); \
	grep -q "Output $(4) of miter .* was asserted in frame" $(PROOF_DIR)/$(2)/pdr.log \
		|| { echo "the proof missed $(5)"; exit 1; }; \
	echo "the proof rejects $(5)"

proof-survivors-bad: tests/cases/first_unit_word_early.patch tests/cases/pair1_forward_unread.patch
	@$(call survivor_proof_bad,rtl,survivors_fast_pclk,-G PCLK_EDGES=4 -G CHECKED=1,0,a shadow write within the broadcast when pclk edges come four core edges apart)
	@$(call survivor_proof_bad,rtl,survivors_short_reset,-G RESET_EDGES=2 -G CHECKED=2,1,a strobe that outlives a core reset of two edges)
	@for name in first_unit_word_early pair1_forward_unread; do \
		rm -rf $(PROOF_DIR)/$$name && mkdir -p $(PROOF_DIR)/$$name && cp -r rtl $(PROOF_DIR)/$$name/rtl; \
		patch -s -p1 -d $(PROOF_DIR)/$$name < tests/cases/$$name.patch || exit 1; \
	done
	@$(call survivor_proof_bad,$(PROOF_DIR)/first_unit_word_early/rtl,first_unit_word_early/proof,-G CHECKED=28,3,a high-half word loaded one edge early into engine 1's first unit)
	@$(call survivor_proof_bad,$(PROOF_DIR)/pair1_forward_unread/rtl,pair1_forward_unread/proof,-G CHECKED=96,6,a forward word of pair 1 that was never read)

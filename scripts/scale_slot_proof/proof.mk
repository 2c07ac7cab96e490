# Proof that the output stage never loads its second pending scale slot in the four-engine
# build, with both clocks free and from any state after core reset. It reads the RTL of
# RTL_DIR (rtl, or a patched copy) and passes only if the property is proved. The three-engine
# build loads that slot by design, so the proof fails there.
SCALE_SLOT_SOURCES = $(foreach file,$(RTL_SOURCES),$(patsubst rtl/%,$(1)/%,$(file))) tb/ldet_cell_models.v \
	macros/fakeregfile_64x64.v scripts/scale_slot_proof/ldet_scale_slot_proof.sv

# The keep on the output stage's read word would hold every engine in the model. It changes no
# logic, so it is dropped before the cleanup cuts the model down to the property's cone.
# $(call scale_slot_proof,RTL_DIR,OUT_DIR,PDR_OPTIONS)
scale_slot_proof = mkdir -p $(2); \
	yosys -q -l $(2)/model.log -p "read_slang --ignore-assertions --ignore-timing $(call SCALE_SLOT_SOURCES,$(1)) \
		-G ENGINES=$(ENGINES) --top ldet_scale_slot_proof_top; hierarchy -top ldet_scale_slot_proof_top; proc; flatten; \
		expose w:*proof_bad; setattr -unset keep w:*; opt_clean -purge; tee -q -o $(2)/cone.txt select -list t:\$$dff; \
		memory; opt -full; clk2fflogic; opt -fast; techmap; opt -fast; \
		dfflegalize -cell \$$_DFF_P_ 01; abc -g AND; opt_clean; \
		write_aiger -zinit -map $(2)/model.map $(2)/model.aig" || exit 1; \
	outputs=$$(grep -c "^output" $(2)/model.map); \
	[ "$$outputs" -eq 1 ] || { echo "FAIL: $$outputs properties in the model, not 1"; exit 1; }; \
	timeout $(PROOF_TIMEOUT) yosys-abc -c "read_aiger $(2)/model.aig; strash; scleanup; pdr $(3)" > $(2)/pdr.log 2>&1; \
	grep -E "asserted|Properties:" $(2)/pdr.log || echo "FAIL: the model checker ended without a verdict"

.PHONY: proof-scale-slot proof-scale-slot-bad

proof-scale-slot:
	@$(call scale_slot_proof,rtl,$(PROOF_DIR)/scale_slot,-a)
	@grep -q "Properties:  All = 1. Proved = 1. Disproved = 0. Undecided = 0." $(PROOF_DIR)/scale_slot/pdr.log \
		|| { echo "FAIL: the second pending scale slot is not proved idle"; exit 1; }
	@echo "the second pending scale slot never loads with $(ENGINES) engines"

# The same on the copy that frees the inactive bank a window early, which must give a
# counterexample
proof-scale-slot-bad: tests/cases/bank_free_window_early.patch
	@rm -rf $(PROOF_DIR)/scale_slot_bad && mkdir -p $(PROOF_DIR)/scale_slot_bad && cp -r rtl $(PROOF_DIR)/scale_slot_bad/rtl
	@patch -s -p1 -d $(PROOF_DIR)/scale_slot_bad < $< || exit 1
	@$(call scale_slot_proof,$(PROOF_DIR)/scale_slot_bad/rtl,$(PROOF_DIR)/scale_slot_bad,)
	@grep -q "Output 0 of miter .* was asserted in frame" $(PROOF_DIR)/scale_slot_bad/pdr.log \
		|| { echo "the proof missed the second slot loaded after a bank freed early"; exit 1; }
	@echo "the proof rejects a bank freed a window early (second pending slot loaded)"

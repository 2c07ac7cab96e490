# Proof that a first broadcast stage whose bank loads only outside a transfer changes no output,
# with both clocks free, core resets of any length and every register from an arbitrary value.
# It reads the RTL of RTL_DIR (rtl, or a patched copy), builds ENGINES engines and passes only if
# both properties are proved.
BROADCAST_PROOF_SOURCES = $(foreach file,$(shell sed -e 's@//.*@@' rtl/files.f | grep -v '^+'),$(patsubst rtl/%,$(1)/%,$(file))) \
	tb/ldet_cell_models.v macros/fakeregfile_64x64.v scripts/broadcast_proof/ldet_broadcast_proof.sv

# $(call broadcast_proof,RTL_DIR,OUT_DIR,PARAMETERS)
broadcast_proof = mkdir -p $(2); \
	yosys -q -l $(2)/model.log -p "read_slang --ignore-assertions --ignore-timing $(call BROADCAST_PROOF_SOURCES,$(1)) \
		$(3) --top ldet_broadcast_proof_top; hierarchy -top ldet_broadcast_proof_top; proc; flatten; \
		setattr -unset keep w:*; opt_clean -purge; memory; opt -full; clk2fflogic; opt -fast; techmap; opt -fast; \
		dfflegalize -cell \$$_DFF_P_ 01; abc -g AND; opt_clean; \
		write_aiger -zinit -map $(2)/model.map $(2)/model.aig" < /dev/null || exit 1; \
	outputs=$$(head -1 $(2)/model.aig | cut -d ' ' -f 5); \
	[ "$$outputs" -eq 2 ] || { echo "FAIL: $$outputs properties in the model, not 2"; exit 1; }; \
	timeout $(PROOF_TIMEOUT) yosys-abc -c "read_aiger $(2)/model.aig; strash; scleanup; pdr -a" > $(2)/pdr.log 2>&1 < /dev/null; \
	grep -E "asserted|Properties:" $(2)/pdr.log || echo "FAIL: the model checker ended without a verdict"

.PHONY: proof-broadcast proof-broadcast-bad broadcast-survivor-bench

proof-broadcast:
	@for engines in 4 3; do \
		$(call broadcast_proof,rtl,$(PROOF_DIR)/broadcast_$$engines,-G ENGINES=$$engines); \
		grep -q "Properties:  All = 2. Proved = 2. Disproved = 0. Undecided = 0." $(PROOF_DIR)/broadcast_$$engines/pdr.log \
			|| { echo "FAIL: the first stage's bank is not proved to hold through a transfer with $$engines engines"; exit 1; }; \
		echo "level_bank[0] loaded only outside a transfer equals the RTL's under every level_write[0] with $$engines engines"; \
	done

# The banks switch at the first window start after levels_load, so the last word of a transfer
# can go to the other bank.
proof-broadcast-bad: tests/cases/switch_during_transfer.patch
	@rm -rf $(PROOF_DIR)/switch_during_transfer && mkdir -p $(PROOF_DIR)/switch_during_transfer \
		&& cp -r rtl $(PROOF_DIR)/switch_during_transfer/rtl
	@patch -s -p1 -d $(PROOF_DIR)/switch_during_transfer < $< || exit 1
	@$(call broadcast_proof,$(PROOF_DIR)/switch_during_transfer/rtl,$(PROOF_DIR)/switch_during_transfer/proof,-G ENGINES=4)
	@for bit in 0 1; do \
		grep -q "Output $$bit was asserted in frame" $(PROOF_DIR)/switch_during_transfer/proof/pdr.log \
			|| { echo "the proof missed bit $$bit on a switch during a transfer"; exit 1; }; \
	done
	@echo "the proof rejects banks that switch while the broadcast still sends"

# The runs of make bench on the mutant copy, at both core periods. The block's own assertions
# are left out, as in sign-off's mutant runs.
broadcast-survivor-bench: tests/cases/level_bank_held_in_transfer.patch
	@dir=$(VERIFICATION_DIR)/survivor_level_bank_held_in_transfer; rm -rf $$dir; mkdir -p $$dir; cp -r rtl $$dir/rtl; \
	patch -s -p1 -d $$dir < $< || exit 1; \
	sed "s@^rtl/@$$dir/rtl/@" $(RTL_FILE_LIST) > $$dir/files.f; \
	$(VERILATOR_BENCH) --no-assert --top-module ldet_tb -Mdir $$dir/obj -f $$dir/files.f $(BENCH_MODELS) $(BENCH_FILES) \
		tb/ldet_tb.sv > $$dir/build.log 2>&1 || { grep -A3 %Error $$dir/build.log; exit 1; }; \
	$(call bench_loop,$(BENCH_RUNS) $(EXTRA_RUNS),$$dir/obj/Vldet_tb $$args,$$dir)

# Proof that mutants of the output stage change no output, from any state after core reset: the
# valid pipeline without its reset, levels_in_force set from the first pending scale slot alone,
# and with three engines levels_in_force set one or two edges early. It reads the RTL of RTL_DIR
# (rtl, or a patched copy) and builds ENGINES engines. With four engines the early gate gives a
# counterexample instead, and the testbench sees it at the ports.
#
# The transfer request and the APB reset are cut where they enter the core's synchronizers and
# taken as free inputs, so the model holds the core alone, on core_clk, with every request and
# reset sequence that the APB side could send and more. The model fails if a register of the APB side is left in it.
#
#   make proof-levels      the proof with four engines and with three
#   make proof-levels-bad  the same on copies whose levels_in_force is set by a core reset or at the
#                          switch, and the early gate with four engines; must fail
LEVELS_PROOF_SOURCES = $(foreach file,$(shell sed -e 's@//.*@@' rtl/files.f | grep -v '^+'),$(patsubst rtl/%,$(1)/%,$(file))) \
	tb/ldet_cell_models.v macros/fakeregfile_64x64.v scripts/levels_proof/ldet_levels_proof.sv

# Each property is proved on its own cone, which is much faster than all four together.
# The keep on the output stage's read word would hold every engine in the model. It changes no
# logic, so it is dropped before the cleanup cuts the model down to the property's cone.
# $(call levels_proof,RTL_DIR,OUT_DIR,ENGINES,BITS)
levels_proof = mkdir -p $(2); \
	yosys -q -l $(2)/model.log -p "read_slang --ignore-assertions --ignore-timing $(call LEVELS_PROOF_SOURCES,$(1)) \
		-G ENGINES=$(3) --top ldet_levels_proof_top; hierarchy -top ldet_levels_proof_top; proc; flatten; \
		expose w:*proof_bad; expose -input w:dut.u_config.request; expose -input w:dut.u_config.apb_reset; setattr -unset keep w:*; opt_clean -purge; \
		tee -q -o $(2)/cone.txt select -list t:\$$dff; memory; opt -full; opt -fast; techmap; opt -fast; \
		dfflegalize -cell \$$_DFF_P_ 01; abc -g AND; opt_clean; \
		write_aiger -zinit -map $(2)/model.map $(2)/model.aig" || exit 1; \
	! grep -E "u_apb|u_apb_reset|u_status_sync|u_acknowledge_sync|status_" $(2)/cone.txt || { echo "FAIL: APB registers in the model"; exit 1; }; \
	outputs=$$(grep -c "^output" $(2)/model.map); \
	[ "$$outputs" -eq 4 ] || { echo "FAIL: $$outputs properties in the model, not 4"; exit 1; }; \
	for bit in $(4); do \
		timeout $(PROOF_TIMEOUT) yosys-abc -c "read_aiger $(2)/model.aig; &get; &cone -O $$bit -R 1; &put; strash; scleanup; pdr" \
			> $(2)/pdr_$$bit.log 2>&1; \
		printf "bit %s: " $$bit; grep -E "was asserted|Property proved" $(2)/pdr_$$bit.log || echo "FAIL: the model checker ended without a verdict"; \
	done

.PHONY: proof-levels proof-levels-bad

proof-levels:
	@$(call levels_proof,rtl,$(PROOF_DIR)/levels_4,4,0 1 2)
	@[ "$$(cat $(PROOF_DIR)/levels_4/pdr_[012].log | grep -c "^Property proved")" -eq 3 ] \
		|| { echo "FAIL: the two mutants are not proved to change no output with 4 engines"; exit 1; }
	@echo "the valid pipeline without reset and levels_in_force from the first slot alone change no output with 4 engines"
	@$(call levels_proof,rtl,$(PROOF_DIR)/levels_3,3,0 1 2 3)
	@[ "$$(cat $(PROOF_DIR)/levels_3/pdr_[0123].log | grep -c "^Property proved")" -eq 4 ] \
		|| { echo "FAIL: the three mutants are not proved to change no output with 3 engines"; exit 1; }
	@echo "the valid pipeline without reset, levels_in_force from the first slot alone and a gate one or two edges early change no output with 3 engines"

proof-levels-bad: tests/cases/levels_reset_open.patch tests/cases/levels_set_at_switch.patch
	@for name in levels_reset_open levels_set_at_switch; do \
		rm -rf $(PROOF_DIR)/$$name && mkdir -p $(PROOF_DIR)/$$name && cp -r rtl $(PROOF_DIR)/$$name/rtl; \
		patch -s -p1 -d $(PROOF_DIR)/$$name < tests/cases/$$name.patch || exit 1; \
		$(call levels_proof,$(PROOF_DIR)/$$name/rtl,$(PROOF_DIR)/$$name/proof,4,0); \
		grep -q "Output 0 of miter .* was asserted in frame" $(PROOF_DIR)/$$name/proof/pdr_0.log \
			|| { echo "the proof missed $$name"; exit 1; }; \
		echo "the proof rejects $$name: levels_in_force in force less than LATENCY - 1 edges after a core reset"; \
	done
	@$(call levels_proof,rtl,$(PROOF_DIR)/levels_early_4,4,3)
	@grep -q "Output 0 of miter .* was asserted in frame" $(PROOF_DIR)/levels_early_4/pdr_3.log \
		|| { echo "the proof missed the valid slot before a switch window with four engines"; exit 1; }
	@echo "the proof rejects a gate one or two edges early with four engines, where a valid beat comes right before a switch window"

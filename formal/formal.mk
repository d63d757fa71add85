# Mutant proofs

FORMAL_BUILD ?= build/formal
FORMAL_DEPTH ?= 6
FORMAL_BAD_DEPTH ?= 45
FORMAL_ENGINE ?= smtbmc z3

# Proofs: harness, module compared, mutant, shared modules, pairs with an excuse, and the RTL files read
PROOFS := template_valid entry_load match_valid frame_has_runs take_valid empty_address address_select
BAD_PROOFS := $(addsuffix _bad,$(PROOFS))

PARTITION_FILES := rtl/lauderet_pkg.sv rtl/clock_gate.sv rtl/template_input.sv rtl/window_shifter.sv \
  rtl/match_array.sv rtl/match_accumulator.sv rtl/match_partition.sv

template_valid_HARNESS := partition_reset_proof
template_valid_MODULE := match_partition
template_valid_MUTANT := template_valid_unreset
template_valid_FILES := $(PARTITION_FILES)
template_valid_EXCUSE := '$$driver$$u_match_array.match_bits*=reset_second_cycle'

entry_load_HARNESS := entry_window_proof
entry_load_MODULE := window_shifter
entry_load_MUTANT := entry_load_first_high
entry_load_FILES := rtl/lauderet_pkg.sv rtl/clock_gate.sv rtl/template_input.sv rtl/window_shifter.sv
entry_load_SHARED := template_input

match_valid_HARNESS := partition_token_proof
match_valid_MODULE := match_partition
match_valid_MUTANT := match_valid_high
match_valid_FILES := $(PARTITION_FILES)
match_valid_EXCUSE := '$$driver$$u_match_accumulator.g_position*=results_stale'

frame_has_runs_HARNESS := seam_join_proof
frame_has_runs_MODULE := join_and_output
frame_has_runs_MUTANT := frame_has_runs_high
frame_has_runs_FILES := rtl/clock_gate.sv rtl/seam_join.sv rtl/candidate_output.sv formal/join_and_output.sv
frame_has_runs_EXCUSE := '$$driver$$u_candidate_output.admitted=admission_free'
# The 128-cycle frame spacing puts any induction far beyond reach, so this proof runs on property directed reachability
frame_has_runs_ENGINE := abc pdr

take_valid_HARNESS := partition_token_proof
take_valid_MODULE := match_partition
take_valid_MUTANT := take_valid_high
take_valid_FILES := $(PARTITION_FILES)
take_valid_EXCUSE := '$$driver$$u_match_accumulator.g_position*=results_stale'

# A bracket in a register pattern opens a character class, so [[] stands for a literal bracket
empty_address_HARNESS := partition_result_proof
empty_address_MODULE := match_partition
empty_address_MUTANT := empty_address_eight
empty_address_FILES := $(PARTITION_FILES)
empty_address_EXCUSE := '$$driver$$u_match_accumulator.g_position[[]17].address=g_position[17].unmatched'

address_select_HARNESS := partition_result_proof
address_select_MODULE := match_partition
address_select_MUTANT := address_select_high
address_select_FILES := $(PARTITION_FILES)
address_select_EXCUSE := '$$driver$$u_match_accumulator.g_position[[]5].address=g_position[5].unmatched'

# Each bad proof runs its harness on a mutant that changes an output, in a bounded check of the outputs alone
template_valid_bad_MUTANT := port_valid_unreset
entry_load_bad_MUTANT := entry_load_low
match_valid_bad_MUTANT := done_on_first
frame_has_runs_bad_MUTANT := frame_start_low
take_valid_bad_MUTANT := take_restart_high
empty_address_bad_MUTANT := matched_address_eight
address_select_bad_MUTANT := address_select_low

.PHONY: proofs proofs-bad $(addprefix proof-,$(PROOFS) $(BAD_PROOFS))

proofs: $(addprefix proof-,$(PROOFS))

proofs-bad: $(addprefix proof-,$(BAD_PROOFS))

# Make a mutant from the RTL: the sed script's first line names the one file that it edits
$(FORMAL_BUILD)/mutants/%: formal/mutants/%.sed
	@mkdir -p $@
	@cp rtl/*.sv $@/
	@file=$$(sed -n '1s/^# \(rtl\/[a-z_]*\.sv\):.*/\1/p' $<); \
	  test -n "$$file" || { echo "mutant $*: no file named on the first line of $<"; exit 1; }; \
	  sed -f $< $$file > $@/$$(basename $$file); \
	  ! cmp -s $$file $@/$$(basename $$file) || { echo "mutant $*: $$file unchanged"; rm -rf $@; exit 1; }

# Build the netlist of one proof: original and mutant side by side in the harness, registers paired
# $(1) job, $(2) proof, $(3) mutant, $(4) pair options
define formal_netlist
	@mkdir -p $(FORMAL_BUILD)/$(1)
	@printf '%s\n' \
	  'read_slang formal/gate_cell.sv $($(2)_FILES) --top $($(2)_MODULE) $(addprefix --top ,$($(2)_SHARED))' \
	  'proc' 'opt -noff -keepdc' 'rename $($(2)_MODULE) design_gold' 'design -stash gold' \
	  'read_slang formal/gate_cell.sv $(patsubst rtl/%,$(FORMAL_BUILD)/mutants/$(3)/%,$($(2)_FILES)) --top $($(2)_MODULE)' \
	  'proc' 'opt -noff -keepdc' 'rename $($(2)_MODULE) design_gate' \
	  'design -copy-from gold -as design_gold design_gold' \
	  $(foreach module,$($(2)_SHARED),'design -copy-from gold -as $(module) $(module)') \
	  'read_verilog -formal -sv formal/$($(2)_HARNESS).sv' \
	  'prep -top $($(2)_HARNESS)' 'flatten' 'memory_map' \
	  'formalff -declockgate' 'async2sync' 'formalff -clk2ff -ff2anyinit' 'chformal -lower' 'opt_clean' \
	  'select -assert-none t:$$dlatch t:$$adff t:$$dff' \
	  'write_json $(FORMAL_BUILD)/$(1)/netlist.json' > $(FORMAL_BUILD)/$(1)/netlist.ys
	@yosys -q -l $(FORMAL_BUILD)/$(1)/netlist.log -s $(FORMAL_BUILD)/$(1)/netlist.ys > /dev/null
	@python3 formal/pair_state.py $(FORMAL_BUILD)/$(1)/netlist.json $(FORMAL_BUILD)/$(1)/paired.json \
	  --top $($(2)_HARNESS) $(4)
endef

# Write the job and run it; $(1) job, $(2) harness, $(3) mode, $(4) depth, $(5) engine
define formal_run
	@printf '%s\n' '[options]' 'mode $(3)' 'depth $(4)' '' '[engines]' '$(5)' '' \
	  '[script]' 'read_json paired.json' 'prep -top $(2)' '' '[files]' 'paired.json' > $(FORMAL_BUILD)/$(1)/$(1).sby
	@cd $(FORMAL_BUILD)/$(1) && { sby -f $(1).sby > sby.log 2>&1 || true; }
	@grep -E 'summary: (engine|successful|  failed)|DONE' $(FORMAL_BUILD)/$(1)/sby.log | sed 's/^SBY [0-9:]* //' || true
endef

$(foreach proof,$(PROOFS),$(eval proof-$(proof): $(FORMAL_BUILD)/mutants/$($(proof)_MUTANT)))
$(foreach proof,$(PROOFS),$(eval proof-$(proof)_bad: $(FORMAL_BUILD)/mutants/$($(proof)_bad_MUTANT)))

$(addprefix proof-,$(PROOFS)): proof-%:
	@echo "proof $*: $($*_MUTANT) against the original, harness $($*_HARNESS)"
	$(call formal_netlist,$*,$*,$($*_MUTANT),$(addprefix --excuse ,$($*_EXCUSE)))
	$(call formal_run,$*,$($*_HARNESS),prove,$(FORMAL_DEPTH),$(or $($*_ENGINE),$(FORMAL_ENGINE)))
	@grep -q 'DONE (PASS, rc=0)' $(FORMAL_BUILD)/$*/sby.log || { echo "proof $*: not proved"; exit 1; }

# A bad proof passes only when an output comparison fails
$(addprefix proof-,$(BAD_PROOFS)): proof-%_bad:
	@echo "bad proof $*: $($*_bad_MUTANT), outputs only, $(FORMAL_BAD_DEPTH) cycles"
	$(call formal_netlist,$*_bad,$*,$($*_bad_MUTANT),--no-assert)
	$(call formal_run,$*_bad,$($*_HARNESS),bmc,$(FORMAL_BAD_DEPTH),smtbmc z3)
	@grep -q 'DONE (FAIL, rc=2)' $(FORMAL_BUILD)/$*_bad/sby.log || { echo "bad proof $*: no failure"; exit 1; }
	@line=$$(sed -n 's/.*failed assertion .* at formal\/$($*_HARNESS)\.sv:\([0-9]*\)\..*/\1/p' \
	  $(FORMAL_BUILD)/$*_bad/sby.log | head -1); \
	  test -n "$$line" && sed -n "$${line}p" formal/$($*_HARNESS).sv | grep -q '(gold_.* == gate_' \
	  || { echo "bad proof $*: the failure is not an output comparison"; exit 1; }
	@echo "bad proof $*: failed as it must"

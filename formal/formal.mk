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
frame_has_runs_FILES := formal/select_cell.sv formal/buffer_cell.sv rtl/clock_gate.sv rtl/fanout_buffer.sv \
  rtl/late_select.sv rtl/seam_join.sv rtl/candidate_output.sv formal/join_and_output.sv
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
# The copy is made again whenever any RTL file changes, so that a proof never compares against stale sources.
$(FORMAL_BUILD)/mutants/%: formal/mutants/%.sed $(wildcard rtl/*.sv)
	@rm -rf $@ && mkdir -p $@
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

# Equivalence of revision C's RTL with revision B1's
# B1's RTL is release 2.1's RTL with its patch applied, read from the history, so the target fails where that commit
# cannot be read. IDENT's revision field is the one intended difference, so the reference copy reads 3 there. Three
# jobs make the proof: the register block and the candidate output each alone, and the top with those two and the
# units that both revisions hold byte for byte as black boxes, compared at their pins. The candidate output is
# compared as the top drives it (formal/output_unit.sv), which rests on proof output_zero for B1.
EQUIV_B1_COMMIT ?= f3bd30f
EQUIV_B1_DIR := $(BUILD)/equiv_b1_rtl
EQUIV_B1_SOURCES := $(EQUIV_B1_DIR)/sources
EQUIV_B1_SHARED := match_partition hit_input window_buffer template_sequencer template_bank apb_bridge
EQUIV_B1_UNITS := register_block candidate_output
EQUIV_B1_RTL_DIR ?= rtl
EQUIV_B1_LIBS = $(SLOW_LIB) $(abspath $(SRAM_LIB))
EQUIV_B1_WALL ?= 1500
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
b1_files = $(addprefix $(EQUIV_B1_SOURCES)/rtl/,$(1))
c_files = $(addprefix $(EQUIV_B1_RTL_DIR)/,$(1))

.PHONY: equiv-b1-sources equiv-b1-rtl equiv-b1-units equiv-b1-top equiv-b1-rtl-bad proof-output_zero proof-output_zero_bad

# Take B1's RTL from the history
equiv-b1-sources:
	@git cat-file -e '$(EQUIV_B1_COMMIT)^{commit}' 2>/dev/null \
	  || { echo "equiv-b1: commit $(EQUIV_B1_COMMIT) cannot be read"; exit 1; }
	@rm -rf $(EQUIV_B1_SOURCES) && mkdir -p $(EQUIV_B1_SOURCES)
	@git archive $(EQUIV_B1_COMMIT) rtl eco/b1 designs/lauderet.json | tar -x -C $(EQUIV_B1_SOURCES)
	@patch -d $(EQUIV_B1_SOURCES) -p1 --batch --forward --no-backup-if-mismatch --reject-file=- \
	  < $(EQUIV_B1_SOURCES)/eco/b1/rtl.patch > $(EQUIV_B1_DIR)/patch.log 2>&1 \
	  || { cat $(EQUIV_B1_DIR)/patch.log; echo "equiv-b1: B1's patch does not apply"; exit 1; }
	@file=$(EQUIV_B1_SOURCES)/rtl/register_block.sv; \
	  test "$$(grep -c "^  localparam logic \[3:0\] REVISION = 4'd2;$$" $$file)" = 1 \
	    || { echo "equiv-b1: no single revision field of 2 in $$file"; exit 1; }; \
	  sed -i "s/^  localparam logic \[3:0\] REVISION = 4'd2;$$/  localparam logic [3:0] REVISION = 4'd3;/" $$file
	@for unit in $(EQUIV_B1_SHARED); do \
	  cmp -s $(EQUIV_B1_SOURCES)/rtl/$$unit.sv $(EQUIV_B1_RTL_DIR)/$$unit.sv \
	    || { echo "equiv-b1: $$unit differs between the revisions and cannot be a black box"; exit 1; }; \
	done
	@echo "equiv-b1: B1's RTL from $(EQUIV_B1_COMMIT), revision field set to 3, shared units identical"

# Prove that B1 holds the candidate data and last at zero while cand_tvalid is low
define output_zero_job
	@rm -rf $(EQUIV_B1_DIR)/$(1) && mkdir -p $(EQUIV_B1_DIR)/$(1)
	@printf '%s\n' '[options]' 'mode prove' 'depth 4' '' '[engines]' 'smtbmc z3' '' '[script]' \
	  'read_slang gate_cell.sv clock_gate.sv candidate_output.sv --top candidate_output' \
	  'read_verilog -formal -sv output_zero_proof.sv' 'prep -top output_zero_proof' 'flatten' \
	  'formalff -declockgate' 'async2sync' '' '[files]' $(abspath formal/gate_cell.sv) \
	  $(abspath $(EQUIV_B1_SOURCES)/rtl/clock_gate.sv) $(abspath $(2)) $(abspath formal/output_zero_proof.sv) \
	  > $(EQUIV_B1_DIR)/$(1)/$(1).sby
	@cd $(EQUIV_B1_DIR)/$(1) && { sby -f $(1).sby > sby.log 2>&1 || true; }
	@grep -E 'summary: (engine|successful|  failed)|DONE' $(EQUIV_B1_DIR)/$(1)/sby.log | sed 's/^SBY [0-9:]* //' || true
endef

proof-output_zero: equiv-b1-sources
	@echo "proof output_zero: B1's candidate output, every input free after a reset"
	$(call output_zero_job,output_zero,$(EQUIV_B1_SOURCES)/rtl/candidate_output.sv)
	@grep -q 'DONE (PASS, rc=0)' $(EQUIV_B1_DIR)/output_zero/sby.log || { echo "proof output_zero: not proved"; exit 1; }

# Show the proof failing on a queue that loads a one into its data while empty
proof-output_zero_bad: equiv-b1-sources
	@echo "bad proof output_zero: an empty queue loads data 1"
	@mkdir -p $(EQUIV_B1_DIR)/planted_output
	@sed "s/^      output_next_free = 34'd0;$$/      output_next_free = 34'd1;/" $(EQUIV_B1_SOURCES)/rtl/candidate_output.sv \
	  > $(EQUIV_B1_DIR)/planted_output/candidate_output.sv
	@! cmp -s $(EQUIV_B1_SOURCES)/rtl/candidate_output.sv $(EQUIV_B1_DIR)/planted_output/candidate_output.sv \
	  || { echo "bad proof output_zero: the fault was not planted"; exit 1; }
	$(call output_zero_job,output_zero_bad,$(EQUIV_B1_DIR)/planted_output/candidate_output.sv)
	@grep -q 'DONE (FAIL, rc=2)' $(EQUIV_B1_DIR)/output_zero_bad/sby.log \
	  || { echo "bad proof output_zero: no failure"; exit 1; }
	@echo "bad proof output_zero: failed as it must"

# Map the registers that moved: each slice's run-start count is B1's count of that quadrant in the seam join
EQUIV_B1_MOVED := $(foreach q,0 1 2 3,u_merge$(q).quadrant_runs=u_seam_join.quadrant_runs[$(q)])

# Run one job; $(1) name, $(2) top, $(3) B1's files, $(4) revision C's files, $(5) black boxes, $(6) clocks,
# $(7) resets, $(8) constants, $(9) registers that moved
equiv_b1_job = env EQUIV_DIR=$(EQUIV_B1_DIR)/$(1) EQUIV_NAME=$(1) EQUIV_LIB="$(EQUIV_B1_LIBS)" EQUIV_BLACKBOXES="$(5)" \
  EQUIV_RENAMES="$(9)" \
  EQUIV_GOLDEN_TOP=$(2) EQUIV_GOLDEN_FILES="$(3)" EQUIV_CANDIDATE_TOP=$(2) EQUIV_CANDIDATE_FILES="$(4)" \
  EQUIV_REMOVED_PORTS="$(if $(filter lauderet,$(2)),scan_out)" EQUIV_CLOCKS="$(6)" EQUIV_RESETS="$(7)" \
  EQUIV_CONSTANTS="$(8)" EQUIV_RESET_CYCLES=4 EQUIV_WALL=$(EQUIV_B1_WALL) EQUIV_THREADS=$(NUM_CORES) \
  tools/rtl_equivalence.sh

# Prove revision C's RTL equal to B1's
# The two units are proved alone. The top's job ends undecided on the slice minima within its time, so
# equiv-b1-rtl fails, and continuous integration runs the units' jobs alone (equiv-b1-units).
equiv-b1-rtl: equiv-b1-units equiv-b1-top
	@echo "equiv-b1: revision C's RTL is equal to B1's, IDENT's revision field aside"

equiv-b1-units: proof-output_zero $(VIEWS_DIR)/views.done
	@$(call equiv_b1_job,register_block,register_block,\
	  $(call b1_files,lauderet_pkg.sv clock_gate.sv sync_bit.sv tie_cell.sv register_block.sv),\
	  $(call c_files,lauderet_pkg.sv clock_gate.sv sync_bit.sv tie_cell.sv late_select.sv register_block.sv),,\
	  core_clk,core_rst_n=0,scan_en=0)
	@$(call equiv_b1_job,output_unit,output_unit,\
	  $(call b1_files,clock_gate.sv candidate_output.sv) formal/output_unit.sv,\
	  $(call c_files,clock_gate.sv fanout_buffer.sv late_select.sv candidate_output.sv) formal/output_unit.sv,,\
	  core_clk,core_rst_n=0,scan_en=0)
	@echo "equiv-b1: the register block and the candidate output of revision C are equal to B1's"

equiv-b1-top: equiv-b1-sources $(VIEWS_DIR)/views.done
	@$(call equiv_b1_job,top,lauderet,\
	  $(addprefix $(EQUIV_B1_SOURCES)/,$(call design_files,$(EQUIV_B1_SOURCES)/designs/lauderet.json)),\
	  $(patsubst rtl/%,$(EQUIV_B1_RTL_DIR)/%,$(call design_files,designs/lauderet.json)),\
	  $(EQUIV_B1_SHARED) $(EQUIV_B1_UNITS),core_clk apb_clk,core_rst_n=0 apb_rst_n=0,scan_en=0 scan_mode=0,\
	  $(EQUIV_B1_MOVED))
	@echo "equiv-b1: revision C's top is equal to B1's, with both units as black boxes"

# Show the proof failing on a copy of revision C's RTL whose RUNS_DROPPED carry select reads the wrong bit
EQUIV_B1_PLANTED := $(EQUIV_B1_DIR)/planted
equiv-b1-rtl-bad:
	@rm -rf $(EQUIV_B1_PLANTED) && mkdir -p $(EQUIV_B1_PLANTED)/rtl
	@cp rtl/*.sv $(EQUIV_B1_PLANTED)/rtl/
	@sed -i 's/^      \.select (dropped_low\[7\]),$$/      .select (dropped_low[6]),/' $(EQUIV_B1_PLANTED)/rtl/register_block.sv
	@! cmp -s rtl/register_block.sv $(EQUIV_B1_PLANTED)/rtl/register_block.sv \
	  || { echo "equiv-b1-rtl-bad: the difference was not planted"; exit 1; }
	@echo "equiv-b1-rtl-bad: carry select of RUNS_DROPPED moved from bit 7 to bit 6 of the low sum"
	@status=0; $(MAKE) --no-print-directory equiv-b1-units EQUIV_B1_RTL_DIR=$(EQUIV_B1_PLANTED)/rtl \
	  EQUIV_B1_DIR=$(EQUIV_B1_PLANTED)/run > $(EQUIV_B1_PLANTED)/run.log 2>&1 || status=$$?; \
	  grep "^equiv" $(EQUIV_B1_PLANTED)/run.log || true; \
	  test $$status -ne 0 && grep -q "Verdict: NOT-EQUIVALENT (exit 1)" $(EQUIV_B1_PLANTED)/run/register_block/register_block.out \
	    || { echo "equiv-b1-rtl-bad: the proof did not report the planted difference"; exit 1; }; \
	  echo "equiv-b1-rtl-bad: the proof failed on the planted difference, as it must"

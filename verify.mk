# VERIFICATION

PYTHON ?= python3
RADIUS := $(shell sed -n 's/^ *parameter int RADIUS = \([0-9]*\).*/\1/p' rtl/dbf.sv)
FORMAL := $(BUILD)/formal

.PHONY: ci ci-checks ci-flow cases check-cases test-model bench mutants formal formal-ci fourstate fourstate-gate test-fourstate \
    vt-mix test-vt-mix scan-shift test-scan-shift signoff signoff-formal signoff-views signoff-run signoff-own release

cases:
	$(PYTHON) model/gen_cases.py --radius $(RADIUS) --out tests/cases

# The committed vectors must be the model's for the top's RADIUS.
check-cases:
	rm -rf $(BUILD)/cases
	$(PYTHON) model/gen_cases.py --radius $(RADIUS) --out $(BUILD)/cases
	diff -r -q tests/cases $(BUILD)/cases

test-model:
	$(PYTHON) -m pytest -q -p no:cacheprovider model/test_model.py

bench:
	signoff run signoff/dbf.toml --only lock,design,bench,coverage,mutants -j 4

mutants:
	signoff run signoff/dbf.toml --only mutants

# FORMAL
# Each proof runs from its own folder, since SBY resolves its files from there, and four run at a
# time, the longest first. A proof that has not finished after 90 minutes fails. With four at a
# time and little else running, four pass_sequencer proofs take longer than five minutes:
# quarter_radius6 (17 minutes), luma_radius9 (12), quarter_radius9 (10) and luma_radius6 (9).
# Every other proof takes under four minutes, and the whole list about 18. The long ones hang on
# how fast the solver closes one large induction step, so their times move with the load.
LINE_STORE_PROOFS := pass_sequencer:luma_radius6 pass_sequencer:quarter_radius9 pass_sequencer:quarter_radius6 \
    pass_sequencer:luma_radius9 stream_loader:luma_radius9 stream_loader:luma_radius8 read_path:luma_landing \
    pass_sequencer:chroma_radius6 \
    pass_sequencer:chroma_radius9 pass_sequencer:cquarter_radius6 pass_sequencer:cquarter_radius9 pass_sequencer:table_radius6 \
    pass_sequencer:table_radius9 stream_loader:luma_radius6 stream_loader:chroma_radius6 \
    stream_loader:chroma_radius9 stream_loader:quarter stream_loader:range stream_loader:cquarter \
    bank_controller:radius6 bank_controller:radius9 read_path:bank_read read_path:range_order
HANDSHAKE_PROOFS := unpacker:prove unpacker:cover requantizer:prove requantizer:cover
PROOF_STAMPS := $(foreach proof,$(LINE_STORE_PROOFS),$(FORMAL)/line_store/$(subst :,_,$(proof)).pass) \
    $(foreach proof,$(HANDSHAKE_PROOFS),$(FORMAL)/handshake/$(subst :,_,$(proof)).pass)

# CI runs every proof but the four long ones, which make formal and make signoff run.
LONG_PROOFS := pass_sequencer:luma_radius6 pass_sequencer:quarter_radius9 pass_sequencer:quarter_radius6 \
    pass_sequencer:luma_radius9
CI_PROOF_STAMPS := $(filter-out $(foreach proof,$(LONG_PROOFS),$(FORMAL)/line_store/$(subst :,_,$(proof)).pass),$(PROOF_STAMPS))

formal:
	rm -rf $(FORMAL) && mkdir -p $(FORMAL)/line_store $(FORMAL)/handshake
	$(MAKE) --no-print-directory -j 4 $(PROOF_STAMPS)

formal-ci:
	rm -rf $(FORMAL) && mkdir -p $(FORMAL)/line_store $(FORMAL)/handshake
	$(MAKE) --no-print-directory -j 4 $(CI_PROOF_STAMPS)

$(FORMAL)/line_store/%.pass:
	cd formal && timeout 5400 sby -f -d $(abspath $(FORMAL)/line_store/$*) $(PROOF_FILE_$*) $(PROOF_TASK_$*) \
	    > $(abspath $(FORMAL)/line_store/$*.log) 2>&1 || { tail -20 $(abspath $(FORMAL)/line_store/$*.log); exit 1; }
	echo "PASS $*" | tee $@

$(FORMAL)/handshake/%.pass:
	cd formal/handshake && timeout 5400 sby -f -d $(abspath $(FORMAL)/handshake/$*) $(PROOF_FILE_$*) $(PROOF_TASK_$*) \
	    > $(abspath $(FORMAL)/handshake/$*.log) 2>&1 || { tail -20 $(abspath $(FORMAL)/handshake/$*.log); exit 1; }
	echo "PASS $*" | tee $@

$(foreach proof,$(LINE_STORE_PROOFS) $(HANDSHAKE_PROOFS),\
    $(eval PROOF_FILE_$(subst :,_,$(proof)) := $(firstword $(subst :, ,$(proof))).sby)\
    $(eval PROOF_TASK_$(subst :,_,$(proof)) := $(lastword $(subst :, ,$(proof)))))

# OWN CHECKS
fourstate:
	scripts/fourstate/run.sh

fourstate-gate:
	scripts/fourstate/run.sh --gate

test-fourstate:
	scripts/fourstate/run.sh --self-test

vt-mix:
	$(PYTHON) scripts/vt_mix.py $(RESULTS)/1_2_yosys.v $(FLOW)/placed.odb

test-vt-mix:
	$(PYTHON) scripts/vt_mix.py --self-test

scan-shift:
	scripts/scan_shift/run.sh

test-scan-shift:
	scripts/scan_shift/run.sh --self-test

# SIGN-OFF
# Builds the layout and the views from the committed files with the proofs running beside the
# flow, then runs the whole sign-off and the project's own checks one at a time after it. Every
# step runs, and the target fails if any of them failed. The flow runs as a make of its own with
# one job, so that its stages keep their order and thread counts.
SIGNOFF_LOG := $(BUILD)/signoff_steps.txt
# At -j 8, with the own checks beside it, the sign-off took the machine to 46.8 GiB and 7.1 GiB of
# swap (R35), most of it in the rtl check's read of the loaders' 32-bit dividers, which the RTL no
# longer has. The sign-off now runs six checks at a time and the own checks after it.
SIGNOFF_CORES := 6

signoff:
	@mkdir -p $(BUILD) && date -u +"start %FT%TZ" > $(SIGNOFF_LOG)
	-$(MAKE) --no-print-directory -j 2 signoff-formal signoff-own
	@date -u +"end %FT%TZ" >> $(SIGNOFF_LOG)
	@cat $(SIGNOFF_LOG)
	@! grep -q " [1-9][0-9]*$$" $(SIGNOFF_LOG)
	@grep -q "^signoff 0$$" $(SIGNOFF_LOG) && grep -q "^floorplan_bad_input 0$$" $(SIGNOFF_LOG)

signoff-formal:
	-$(MAKE) --no-print-directory formal > $(BUILD)/formal.log 2>&1; echo "formal $$?" >> $(SIGNOFF_LOG)
	@date -u +"formal done %FT%TZ" >> $(SIGNOFF_LOG)

signoff-views:
	$(MAKE) --no-print-directory -j 1 views; status=$$?; echo "flow_and_views $$status" >> $(SIGNOFF_LOG); \
	    date -u +"flow_and_views done %FT%TZ" >> $(SIGNOFF_LOG); exit $$status

signoff-run: signoff-views
	-signoff run signoff/dbf.toml --record -j $(SIGNOFF_CORES); echo "signoff $$?" >> $(SIGNOFF_LOG)
	@date -u +"signoff done %FT%TZ" >> $(SIGNOFF_LOG)

# Each own check holds under 4 GB: scan shift 3.2 GB (8 min), four-state 3.1 GB, views read-back
# 2.0 GB (7 min), floorplan 1.3 GB and Vt mix 0.7 GB.
# The scan shift reads the final netlist, which has no physical-only cells: a netlist written
# from the filled database holds fillers, decaps and taps, which have no model, and the chain
# trace stops on them.
signoff-own: signoff-run
	-scripts/scan_shift/run.sh --netlist $(RESULTS)/6_final.v; echo "scan_shift $$?" >> $(SIGNOFF_LOG)
	-scripts/fourstate/run.sh --netlist $(RESULTS)/6_final.v; echo "fourstate $$?" >> $(SIGNOFF_LOG)
	-$(PYTHON) scripts/vt_mix.py $(RESULTS)/1_2_yosys.v $(RESULTS)/6_final.odb $(RESULTS)/6_final.gds; \
	    echo "vt_mix $$?" >> $(SIGNOFF_LOG)
	-scripts/views/run.sh --views $(VIEWS); echo "views_check $$?" >> $(SIGNOFF_LOG)
	-FLOORPLAN_DB=$(RESULTS)/6_final.odb openroad -exit -no_init scripts/check_floorplan.tcl; \
	    echo "floorplan $$?" >> $(SIGNOFF_LOG)
	-$(MAKE) --no-print-directory test-check-floorplan-routed; echo "floorplan_bad_input $$?" >> $(SIGNOFF_LOG)
	@date -u +"own checks done %FT%TZ" >> $(SIGNOFF_LOG)

# RELEASE BARS
# A run with --record writes its figures without comparing them, so its record check is not
# applicable. The release bars therefore run after make signoff, on the same GDS, and judge its
# figures against the runs/signoff.csv that it wrote.
release:
	signoff run signoff/dbf.toml --release -j $(SIGNOFF_CORES)

# CONTINUOUS INTEGRATION
# Three lines of work run side by side: the bench and own checks (4 cores), the proofs (4) and the
# flow through global placement (8).
ci:
	$(MAKE) --no-print-directory -j 3 ci-checks formal-ci ci-flow

ci-checks:
	$(MAKE) --no-print-directory test-model check-cases bench test-fourstate fourstate test-vt-mix test-scan-shift

ci-flow:
	$(MAKE) --no-print-directory PLACED_DB=$(FLOW)/placed_global.odb FLOORPLAN_STAGE=global_place \
	    test-platform check-floorplan test-check-floorplan early

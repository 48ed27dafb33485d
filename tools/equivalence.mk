# Needs tools/synth.mk for the design, libraries and netlist.
EQ_NETLIST ?= $(SYNTH_DIR)/$(SYNTH_TOP).v
EQ_THREADS ?= 4
EQ_WALL_S ?= 600
EQ_DIR ?= $(if $(filter final final_eco1,$(REVISION)),$(REVISION)/eqcheck,eqcheck)
EQ_SCAN_OUTPUTS := scan_out
EQ_LIB_LIST := $(shell echo $(SYNTH_LIBS) | sed "s/\([^ ]*\)/'\1'/g; s/ /, /g")

# The stages guide the search and must come from the synthesis run that wrote the netlist,
# which for a layout netlist is the flow's input netlist.
EQ_SOURCE_NETLIST = $(if $(filter $(FLOW_RESULTS)/%,$(EQ_NETLIST)),$(FLOW_NETLIST),$(EQ_NETLIST))
EQ_STAGES ?= $(dir $(EQ_SOURCE_NETLIST))stages

# Self-test fault: the inverter or buffer that drives this output is swapped.
EQ_FAULT_PORT := pf_l1_valid

.PHONY: eqcheck eqcheck-self-test

# JOB SETUP
# The checker refuses paths through a link and inputs in its own folder, so it runs in the
# real build folder with its inputs copied one level below. The scan outputs are taken off
# both designs, and scan_en is held at 0 by the job, so scan flops are compared in their
# functional mode. $(1) is the folder and $(2) options of the netlist copy.
define eqcheck_job
dir=$$(realpath build)/$(1); \
rm -rf $$dir; mkdir -p $$dir/in; \
test -f $(EQ_STAGES)/hints.lec || { echo "eqcheck: no stages in $(EQ_STAGES)"; exit 1; }; \
echo "eqcheck: reference"; \
gatesyn ref --top $(SYNTH_TOP) $(addprefix --lib ,$(SYNTH_LIBS)) \
  $(addprefix --remove-port ,$(EQ_SCAN_OUTPUTS)) --findings $$dir/findings.txt \
  -o $$dir/in/ref.v $(SYNTH_FILES) > $$dir/ref.log 2>&1 || { tail -20 $$dir/ref.log; exit 1; }; \
if grep -q "^x " $$dir/findings.txt; then \
  echo "eqcheck: the RTL holds x, which the netlist must match for every value:"; \
  grep "^x " $$dir/findings.txt; fi; \
python3 tools/remove_ports.py $(EQ_NETLIST) $$dir/in/net.v $(EQ_SCAN_OUTPUTS) $(2); \
cp -r $(EQ_STAGES) $$dir/in/stages; \
sed -e "s|@TOP@|$(SYNTH_TOP)|" -e "s|@THREADS@|$(EQ_THREADS)|" -e "s|@WALL@|$(EQ_WALL_S)|" \
  -e "s|@LIBS@|$(EQ_LIB_LIST)|" tools/eqcheck.yaml.in > $$dir/job.yaml; \
status=0; (cd $$dir && eqcheck --config job.yaml > run.log 2>&1) || status=$$?; \
grep -h "Verdict" $$dir/run.log || tail -5 $$dir/run.log
endef

# PROOF
# Only exit code 0 passes. An undecided proof (2) or a budget that runs out fails as well.
eqcheck: $(EQ_NETLIST)
	@set -e; echo "eqcheck: $(EQ_NETLIST) against the RTL"; \
	$(call eqcheck_job,$(EQ_DIR),); \
	if [ $$status -ne 0 ]; then echo "eqcheck: not proved (exit $$status)"; exit 1; fi; \
	echo "eqcheck: proved"

# SELF-TEST
# The same job on a copy of the netlist with one gate swapped must end in a difference (exit 1).
eqcheck-self-test: $(EQ_NETLIST)
	@set -e; echo "eqcheck: $(EQ_NETLIST) with a fault at $(EQ_FAULT_PORT) against the RTL"; \
	$(call eqcheck_job,$(EQ_DIR)-self-test,--fault $(EQ_FAULT_PORT)); \
	if [ $$status -ne 1 ]; then echo "eqcheck: the fault was not found (exit $$status)"; exit 1; fi; \
	echo "eqcheck: the fault was found"

# Tool-neutral names for the rest of the project.
.PHONY: equivalence equivalence-self-test
equivalence: eqcheck
equivalence-self-test: eqcheck-self-test

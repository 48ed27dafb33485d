# Needs tools/synth.mk for the design, libraries and netlist.
EQ_NETLIST ?= $(SYNTH_DIR)/$(SYNTH_TOP).v
EQ_THREADS ?= 4
EQ_SCAN_OUTPUTS := scan_out
EQ_LIB_LIST := $(shell echo $(SYNTH_LIBS) | sed "s/\([^ ]*\)/'\1'/g; s/ /, /g")

.PHONY: eqcheck

# The checker refuses paths through a link and inputs in its own folder, so it runs in the
# real build folder with its inputs copied one level below.
eqcheck: $(EQ_NETLIST)
	@set -e; dir=$$(realpath build)/eqcheck; \
	rm -rf $$dir; mkdir -p $$dir/in/stages; \
	echo "eqcheck: reference"; \
	gatesyn ref --top $(SYNTH_TOP) $(addprefix --lib ,$(SYNTH_LIBS)) \
	  $(addprefix --remove-port ,$(EQ_SCAN_OUTPUTS)) --findings $$dir/findings.txt \
	  -o $$dir/in/ref.v $(SYNTH_FILES) > $$dir/ref.log 2>&1 || { tail -20 $$dir/ref.log; exit 1; }; \
	python3 tools/remove_ports.py $(EQ_NETLIST) $$dir/in/net.v $(EQ_SCAN_OUTPUTS); \
	if [ "$(EQ_NETLIST)" = "$(SYNTH_DIR)/$(SYNTH_TOP).v" ]; then cp -r $(SYNTH_DIR)/stages/. $$dir/in/stages; fi; \
	sed -e "s|@TOP@|$(SYNTH_TOP)|" -e "s|@THREADS@|$(EQ_THREADS)|" -e "s|@LIBS@|$(EQ_LIB_LIST)|" \
	  tools/eqcheck.yaml.in > $$dir/job.yaml; \
	echo "eqcheck: $(EQ_NETLIST) against the RTL"; \
	status=0; (cd $$dir && eqcheck --config job.yaml > run.log 2>&1) || status=$$?; \
	grep -h "Verdict" $$dir/run.log || tail -5 $$dir/run.log; \
	if [ $$status -ne 0 ]; then echo "eqcheck: not proved (exit $$status)"; exit 1; fi

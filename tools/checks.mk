# the reset check's four-state run: the simulator compiles and runs the
# files that the check lists, with its generated testbench as the top
RESET_SIM = $(SIM_RUN) --top reset_check_tb --threads $(TOOL_THREADS)

# one session of the place-and-route tool on a script of the project's own,
# for the hand-off views and the abstract's read-back
PNR_SCRIPT = $(PNR_EXE) -no_init -no_splash -threads $(TOOL_THREADS) -exit

# the ECO's layout keeps the numbered names of the base's synthesis, which
# the hints of the patched synthesis give to other logic, so the equivalence
# check names the register outputs, and the nets that the ECO's compare
# paired, as the patched synthesis does, and gives every other numbered name
# a prefix
ECO_EQ_SCRIPT = $(EQ_SCRIPT) --names-from $(ECO_SYNTH_NETLIST) --pairs $(ECO_RESULTS)/eco_names.tsv

# the ECO's compare proves each edited netlist against the patched synthesis,
# with registers paired by name and the scan enable held low
ECO_PROVE_INPUTS = $(FLOW_ROOT)/tools/eco_prove.py $(FLOW_ROOT)/tools/eqcheck_run.py
ECO_PROVE = python3 $(FLOW_ROOT)/tools/eco_prove.py --top $(TOP) $(addprefix --lib ,$(ECO_LIBS) $(MACRO_LIBS)) \
  $(addprefix --clock ,$(CLOCKS)) --hold $(SCAN_ENABLE)=0 --remove-port $(SCAN_OUTPUTS) \
  --ignore-cell 'TAPCELL*' --ignore-cell 'FILLER*' --ignore-cell 'DECAP*' --threads $(TOOL_THREADS)

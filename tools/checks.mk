# the reset check's four-state run: the simulator compiles and runs the
# files that the check lists, with its generated testbench as the top
RESET_SIM = $(SIM_RUN) --top reset_check_tb --threads $(TOOL_THREADS)

# simulator and layout tool commands of the project's own checks

CHECK_TIMEOUT := 1800

# $(call run_check_simulation,FILE_LIST,TOP,LOG): four states, every register from unknown, no cell timing
run_check_simulation = timeout $(CHECK_TIMEOUT) $(SIMULATOR) sim -f $(1) --top $(2) -nospecify > $(3) 2>&1

# $(call run_check_layout,SCRIPT,LOG): the caller judges the log
run_check_layout = timeout $(CHECK_TIMEOUT) $(LAYOUT_TOOL) --no-guess -exit -no_init -threads $(CHECK_THREADS) $(1) > $(2) 2>&1

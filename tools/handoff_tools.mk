STA = sta -no_splash -exit
PORT_LIST = yosys -q

# sta_run SCRIPT, LOG
sta_run = $(STA) $(1) > $(2) 2>&1

# port_list_run LIBS, SOURCES, OUT
# The memories and the clock-gate cell come in as boxes from their Liberty, so that the top elaborates
port_list_run = $(PORT_LIST) -p "$(foreach lib,$(1),read_liberty -lib $(lib);) read_slang --top $(DESIGN) $(2); \
	tee -q -o $(3) portlist $(DESIGN)"

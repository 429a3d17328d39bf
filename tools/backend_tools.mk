PNR_SETTINGS = tools/pnr_settings.tcl

# backend_run SCRIPT, LOG
backend_run = PNR_SETTINGS=$(PNR_SETTINGS) $(PNR) $(1) > $(2) 2>&1

# scan_sim_run NETLIST, CHAIN_REPORT, FOLDER, LOG, CUT_CHAIN
scan_sim_run = SCAN_SIM="poppy sim -nospecify --seed 1" scripts/scan_shift $(1) $(2) $(3) $(5) > $(4) 2>&1

SCAN_ODB ?= build/flow/results/ihp-sg13g2/suining_tpi/base/6_final.odb
XSIM_SYNTH_NETLIST ?= build/flow/results/ihp-sg13g2/suining_tpi/base/1_2_yosys.v
VERIFY_JOBS ?= 4

.PHONY: scan-sim scan-sim-bad xsim xsim-bad xsim-gates xsim-gates-bad claims-bad

# SCAN SHIFT
scan-sim:
	VERIFY_JOBS=$(VERIFY_JOBS) verify/scan_sim.sh $(SCAN_ODB) build/verify/scan_sim

scan-sim-bad:
	SCAN_ODB=$(SCAN_ODB) VERIFY_JOBS=$(VERIFY_JOBS) tests/cases/scan_sim/run.sh

# FOUR-STATE RESET
xsim:
	verify/xsim.sh build/verify/xsim

xsim-bad:
	tests/cases/xsim/run.sh

xsim-gates:
	XSIM_NETLIST=$(XSIM_SYNTH_NETLIST) verify/xsim.sh build/verify/xsim_gates

xsim-gates-bad:
	XSIM_SYNTH_NETLIST=$(XSIM_SYNTH_NETLIST) tests/cases/xsim/run_gates.sh

# MUTANT CLAIMS AND THE TORN DISCARD SAMPLE
claims-bad:
	tests/cases/claims/run.sh

.PHONY: sim-divider sim-divider-fault sim-xprop

# divider phase and runt simulation, and the faults it must catch
sim-divider:
	tests/divider/run.sh

sim-divider-fault:
	tests/divider/run.sh fault

# four-state simulation of the top: no control output unknown after reset
sim-xprop:
	tests/xprop/run.sh

# Simulation targets: Poppy runs the reference models' self-tests, release 1.x's and the 18-slot
# derivative's

.PHONY: model

model: $(S18_SRC)/assembled
	mkdir -p build/model
	poppy sim tb/jet_model_pkg.sv tb/jet_model_selftest.sv --top jet_model_selftest --seed 1 \
		> build/model/selftest.log 2>&1 || (tail -20 build/model/selftest.log; exit 1)
	tail -1 build/model/selftest.log
	poppy sim $(S18_SRC)/tb/jet_model_pkg.sv $(S18_SRC)/tb/jet_model_selftest.sv --top jet_model_selftest \
		--seed 1 > build/model/selftest_s18.log 2>&1 || (tail -20 build/model/selftest_s18.log; exit 1)
	tail -1 build/model/selftest_s18.log

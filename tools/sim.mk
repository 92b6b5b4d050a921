# Simulation targets: Poppy runs the reference model's self-test

.PHONY: model

model:
	mkdir -p build/model
	poppy sim tb/jet_model_pkg.sv tb/jet_model_selftest.sv --top jet_model_selftest --seed 1 \
		> build/model/selftest.log 2>&1 || (tail -20 build/model/selftest.log; exit 1)
	tail -1 build/model/selftest.log

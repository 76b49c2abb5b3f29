fft_unit_dir = $(BUILD)/unit/fft
fft_unit_sizes = 64 128 256
FFT_UNIT_SEED ?= 1

.PHONY: unit-fft

unit-fft:
	$(PYTHON) tests/unit/fft/gen_vectors.py --out $(fft_unit_dir)/vectors --seed $(FFT_UNIT_SEED)
	$(foreach n,$(fft_unit_sizes),$(call unit_sim,tests/unit/fft/fft.f,fft_tb,$(FFT_UNIT_SEED),FFT_LEN=$(n),+vectors=$(fft_unit_dir)/vectors/$(n)) &&) true

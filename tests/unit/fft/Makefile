root := $(abspath ../../..)

.PHONY: test vectors

test:
	$(root)/tools/run_fft_unit.sh

vectors:
	cd $(root) && python3 tests/unit/fft/gen_vectors.py

root := $(abspath ../../..)

.PHONY: test vectors

test:
	$(root)/tools/run_backend_unit.sh

vectors:
	cd $(root) && python3 tests/unit/backend/gen_vectors.py

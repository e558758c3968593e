# arithmetic unit tests

.PHONY: unit

unit:
	bash tests/unit/run.sh

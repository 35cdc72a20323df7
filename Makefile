BUILD ?= build
THREADS ?= 4

.PHONY: all ci model bench flow signoff clean

all: bench

-include tools/tools.mk
-include flow/flow.mk
-include tb/bench.mk
-include model/model.mk

clean:
	rm -rf $(BUILD)/*

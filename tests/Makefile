SHELL := bash
ROOT := $(abspath ..)
OUT := $(ROOT)/build/tests
UNITS := $(notdir $(wildcard unit/*))

.PHONY: all model units lanes $(UNITS)

all: model units lanes

model:
	cd $(ROOT) && python3 tests/model/run.py

units: $(UNITS)

$(UNITS):
	sh unit/$@/run.sh $(OUT)/unit/$@

lanes:
	sh lanes/run.sh $(OUT)/lanes

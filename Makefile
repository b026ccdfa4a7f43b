BUILD := build
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

RTL_PACKAGE := rtl/dte_pkg.sv
RTL_FILES := $(RTL_PACKAGE) $(filter-out $(RTL_PACKAGE),$(sort $(wildcard rtl/*.sv)))
MACRO_MODELS := views/fakeregfile_128x64/fakeregfile_128x64.sv

.PHONY: all
all: place

include $(sort $(wildcard tools/*.mk))
include $(sort $(wildcard mk/*.mk))

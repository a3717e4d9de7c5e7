# ECO SOURCES
# Release 1.1 patches a copy of the RTL and bench; rtl/ and tb/ stay as 1.0.
ECO_SRC := $(BUILD)/eco/src

# Unit testbench of the aggregation core, included by the Makefile
# Every line of the runs file is one run of the bench. The simulator's recipe is in the tools folder.

UNIT_AGGREGATION_DIR ?= build/unit/aggregation
UNIT_AGGREGATION_SOURCES ?= tests/unit/aggregation.f
UNIT_AGGREGATION_TOP ?= aggregation_tb
UNIT_AGGREGATION_UNIT ?= aggregation_core
UNIT_AGGREGATION_RUNS ?= tests/unit/aggregation_runs.txt

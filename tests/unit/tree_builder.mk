# Unit testbench of the tree builder, included by the Makefile
# The bench runs once for each seed. The simulator's recipe is in the tools folder.

UNIT_TREE_BUILDER_DIR ?= build/unit/tree_builder
UNIT_TREE_BUILDER_SOURCES ?= tests/unit/tree_builder.f
UNIT_TREE_BUILDER_TOP ?= tree_builder_tb
UNIT_TREE_BUILDER_UNIT ?= tree_builder
UNIT_TREE_BUILDER_SEEDS ?= 1 2 3 4

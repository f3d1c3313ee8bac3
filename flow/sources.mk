# RTL read by each level, package first
PROJECT_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)

PRP_CORR_RTL = $(PROJECT_ROOT)/rtl/prp_pkg.sv \
               $(sort $(wildcard $(PROJECT_ROOT)/rtl/corr_*.sv)) \
               $(PROJECT_ROOT)/rtl/prp_corr.sv \
               $(PROJECT_ROOT)/rtl/prp_clock_gate.sv \
               $(PROJECT_ROOT)/rtl/prp_reset_sync.sv \
               $(PROJECT_ROOT)/rtl/prp_sync.sv

# The top takes prp_corr from the partition's Liberty view, as a black box
PRP_RTL = $(PROJECT_ROOT)/rtl/prp_pkg.sv \
          $(filter-out %/prp_pkg.sv %/prp_corr.sv %/corr_%,$(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv)))

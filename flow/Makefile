# Greenfinch-CPR flow
#
#   make -C flow subc            partition cpr_subc through placement and views
#   make -C flow subc-ci         partition through global placement, with checks
#   make -C flow subc-early      signoff --early on the placed partition
#   make -C flow subc-depths     synthesis at every EB_DEPTH, cell counts side by side
#   make -C flow help            every target

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ROOT     := $(abspath $(FLOW_DIR)/..)
BUILD    := $(ROOT)/build
export FLOW_DIR ROOT

.DEFAULT_GOAL := subc

include $(FLOW_DIR)/common.mk
include $(FLOW_DIR)/subc.mk

.PHONY: help
help:
	@sed -n 's/^#   //p' $(FLOW_DIR)/Makefile $(wildcard $(FLOW_DIR)/*.mk)

-include $(FLOW_DIR)/top.mk
-include $(FLOW_DIR)/subc_back.mk
-include $(FLOW_DIR)/top_back.mk
-include $(FLOW_DIR)/checks.mk
-include $(FLOW_DIR)/flat.mk
-include $(FLOW_DIR)/signoff.mk
-include $(FLOW_DIR)/gatesim.mk
-include $(FLOW_DIR)/handoff.mk

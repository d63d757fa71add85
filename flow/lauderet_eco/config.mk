# ECO flow settings

export PROJECT_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
export WORK_HOME ?= $(PROJECT_ROOT)/build/lauderet_eco/orfs
export FLOW_VARIANT = eco
include $(PROJECT_ROOT)/flow/lauderet/config.mk

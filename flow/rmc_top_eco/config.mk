# rmc_top_eco: the base's configuration with the revision's constraints

include $(PROJECT_ROOT)/flow/rmc_top/config.mk

export SDC_FILE = $(PROJECT_ROOT)/constraints/rmc_top_eco.sdc

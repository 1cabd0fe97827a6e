# Layout settings of the 1.525 GHz speed grade (feq_1525). The grade takes the 1.475 GHz block's
# settings and hooks and changes only what is written below, so that flow/config.mk, which the
# 1.0 database and its fingerprint rest on, stays as it is.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

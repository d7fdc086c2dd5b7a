# ECO CHECKS
# One own check on the ECO's database, with the ECO's settings from flow/eco.mk, for the faults
# of signoff/iqc_lag_eco.toml. It is read after the Makefile:
# make -f Makefile -f tests/faults/eco_checks.mk eco-do-port-margins
# ECO_MAKE_ARGS passes more, such as another folder for the reports.
eco-do-%:
	$(ECO_MAKE) $(ECO_MAKE_ARGS) $*

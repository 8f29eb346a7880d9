# power tables from the sign-off folders of both levels
# POWER_NEEDED names a CSV of the SRAM accesses that the function needs (level,instance,needed_reads,needed_writes,how)
POWER_NEEDED ?=
POWER_TABLES_DOC ?= doc/power_tables.rst

.PHONY: power-tables
power-tables:
	$(PYTHON_EXE) scripts/power_tables.py --slice $(SIGNOFF_OUT_fe_slice) --top $(SIGNOFF_OUT_maduraite_fe) \
	  $(if $(POWER_NEEDED),--needed $(POWER_NEEDED)) --output $(POWER_TABLES_DOC)

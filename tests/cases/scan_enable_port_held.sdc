# Holds scan_en at 1 on its port again, after the check has moved the constant to the register
# pins, so that no clock passes a clock gate.
set_case_analysis 1 [get_ports scan_en]

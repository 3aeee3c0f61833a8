# Holds scan_en at 1 on its port, as the shift constraints once did, so that no clock passes a
# clock gate.
set_case_analysis 1 [get_ports scan_en]

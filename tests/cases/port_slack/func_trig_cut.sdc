# Functional mode with the trigger cut off by a false path: the port slack script must fail
source constraints/sovite_txbf_func.sdc
set_false_path -from [get_ports trig]

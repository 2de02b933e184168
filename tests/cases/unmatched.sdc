# deliberate test bug: a constraint that matches nothing, which the flow's checks must reject
source constraints/func.sdc
set_false_path -hold -through [get_pins u_core/u_missing_unit/*]

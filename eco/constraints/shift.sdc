# Shift mode of release 1.3, in ps and fF

source constraints/shift.sdc

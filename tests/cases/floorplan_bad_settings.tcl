source flow/settings.tcl

# A floorplan sized for 60% and a response port moved to the west edge, both of which
# the check must report.
set core_utilization 0.60
dict set pin_sides rsp_ west

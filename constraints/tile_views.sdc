set core_period 853.3
set line_period 2560

# The hand-off timing models leave the inputs undriven, because a model counts the driver of the
# clock port into every arc and the top then reads hold about 25 ps too optimistic.
source [file join [file dirname [info script]] tile_common.sdc]

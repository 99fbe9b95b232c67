# Memory BIST mode of rtm, at speed on the core clock
source [file join [file dirname [info script]] rtm_at_speed.sdc]

# Every collar is held at the BIST command, so only BIST paths through the collar muxes are
# timed. The select's own path is left untimed. That is safe because the select changes only
# while every macro is idle, which the assertion select_while_idle in every SRAM wrapper
# checks in each testbench run.
foreach pin [collar_select_registers] {
    set_case_analysis [collar_select_level $pin 1] $pin
}

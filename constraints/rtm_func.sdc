# Functional mode of rtm
source [file join [file dirname [info script]] rtm_at_speed.sdc]

# Every collar is held at its functional ports, so only functional paths through the collar
# muxes are timed. The select's own path is left untimed. That is safe because the select
# changes only while every macro is idle, which the assertion select_while_idle in every SRAM
# wrapper checks in each testbench run.
foreach pin [collar_select_registers] {
    set_case_analysis [collar_select_level $pin 0] $pin
}

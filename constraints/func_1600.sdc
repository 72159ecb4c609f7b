# Functional mode constraints of the 1.6 GHz grade

# Set the grade's periods, then read the constraints of the 1.48 GHz part, which derive every clock and bound
# from them. The ADC is clocked from the same reference as the DAC, so oclk stays at exactly 2/5 of dclk
# (640 MHz).
set dclk_period 625.0
set oclk_period [expr {2.5 * $dclk_period}]
source [file join [file dirname [info script]] func.sdc]

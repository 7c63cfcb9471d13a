# 1.1 GHZ GRADE
# ADCs sampling at 2.2 GS/s forward 550 MHz, and the core takes one sample pair per IF per cycle
set core_period 909
set adc_period 1818

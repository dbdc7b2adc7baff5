# Each register whose synchronous reset overrides its enable keeps that enable
# alone, so a clock gate built on it lets the reset in only while the enable is
# high. The bench of the gated reset must fail on the netlist that results.
chtype -map \$_SDFFE_PP0P_ \$_SDFFCE_PP0P_
chtype -map \$_SDFFE_PP0N_ \$_SDFFCE_PP0N_
chtype -map \$_SDFFE_PP1P_ \$_SDFFCE_PP1P_
chtype -map \$_SDFFE_PN0P_ \$_SDFFCE_PN0P_
chtype -map \$_SDFFE_PN0N_ \$_SDFFCE_PN0N_
chtype -map \$_SDFFE_PN1P_ \$_SDFFCE_PN1P_

# a polarity left out above would keep its reset and hide part of the case
select -assert-none t:\$_SDFFE_*

dfflegalize -cell \$_DFF_P_ 01 -cell \$_DFFE_PP_ 01 -cell \$_SDFF_PP?_ 01 -cell \$_SDFFCE_PP?P_ 01 \
  -cell \$_DFF_PN?_ 01 -cell \$_DFFSR_PNN_ 01

* sg13g2_decap_8 small-signal capacitance and leakage at the typical corner
.include $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/spice/sg13g2_stdcell.spice
.lib $PDK_ROOT/ihp-sg13g2/libs.tech/ngspice/models/cornerMOSlv.lib mos_tt

Vdd vdd 0 dc 1.2 ac 1
X1 vdd 0 sg13g2_decap_8

.control
pre_osdi $PDK_ROOT/ihp-sg13g2/libs.tech/ngspice/osdi/psp103.osdi
ac lin 1 1meg 1meg
let cap_ff = 1e15 * imag(-i(Vdd)) / (2 * pi * 1e6)
echo DECAP sg13g2_decap_8 capacitance $&cap_ff fF
op
let leak_nw = 1e9 * 1.2 * (-i(Vdd))
echo DECAP sg13g2_decap_8 leakage $&leak_nw nW
.endc
.end

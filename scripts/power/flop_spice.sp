One sg13g2_sdfrbpq_1 at 1.20 V and 25 C, typical models, case @CASE@
.lib @MODELS@ mos_tt
.include @CELLS@
.temp 25
.option reltol=1e-4 abstol=1e-14 chgtol=1e-17
.param supply=1.2

* SUPPLY AND PINS
vdd vdd 0 {supply}
vclk clk 0 pwl(@CLOCK@)
vd d 0 pwl(@DATA@)
vreset reset_b 0 {supply}
vscd scd 0 0
vsce sce 0 0
xflop @FLOP@ sg13g2_sdfrbpq_1
cload q 0 @LOAD@

* WHOLE CYCLES, THEN A STILL CLOCK FOR LEAKAGE
.tran 1p @STOP@ 0 @STEP@
.meas tran cycles_charge integ i(vdd) from=@FROM@ to=@TO@
.meas tran still_charge integ i(vdd) from=@STILL_FROM@ to=@STOP@
.meas tran clock_rise_charge integ i(vclk) from=@FROM@ to=@RISE_TO@

.control
set wr_singlescale
set wr_vecnames
option numdgt=9
run
wrdata @WAVES@ v(clk) v(d) v(q) i(vdd)
.endc
.end

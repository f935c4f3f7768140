top-16: the ECO stage's second round on top-13's routed database
================================================================

top-16 runs ``make top-eco-fix-round`` (variant ``t16``, eleven threads) on
top-13's fill database: the ECO stage again, with the second round's wider
margins (clock pins to 40 ps of slew at TC, slew repair to 20% under the
limit, hold to 15 ps), a detailed route of the whole top from its guides,
and the final stage with its hold, setup and slew mends.

Its first start (flow of commit 3dad483) stopped in the ECO session on
``EST-0104`` (inconsistent parasitics state) at the first port-register
buffer, once the placement estimates had been set up; the ECO stage now
makes its clock changes before it sets them up (commit c778bf8), and
top-16 was started again with that flow. In its session the threshold mend
left hold at -7.7 ps at BC (2 endpoints), setup -28.9 ps at WC and 79 pins
over their slew limit; the port registers were within 50.2 ps of the mean,
with early ones on 3 leaf nets.

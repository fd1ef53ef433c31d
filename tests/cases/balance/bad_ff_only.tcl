# Bad case: one pin 40 ps early at FF and level at SS. A buffer moves a pin
# more at SS than at FF, so no choice brings FF within the guard without SS
# leaving it; the test must report FAIL.
set case {
    corners {ss ff} steps {ss 20 ff 12} limit 8 gain 1.0 rounds 8 tolerance 10 guard 25
    pins {
        u_slice0/core_clk {base {ss 700.0 ff 420.0} delay {ss 24.0 ff 14.0} first {ss 1.0 ff 0.5}}
        u_slice1/core_clk {base {ss 700.0 ff 380.0} delay {ss 24.0 ff 14.0} first {ss 1.0 ff 0.5}}
        u_slice2/core_clk {base {ss 698.0 ff 418.0} delay {ss 24.0 ff 14.0} first {ss 1.0 ff 0.5}}
        u_slice3/core_clk {base {ss 699.0 ff 419.0} delay {ss 24.0 ff 14.0} first {ss 1.0 ff 0.5}}
    }
}

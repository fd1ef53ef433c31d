# Eight pins up to 54 ps early at SS and FF alike (wire delay, which changes
# little between corners), as the tree leaves the slice pins; a buffer adds
# about 24 ps at SS and 14 ps at FF.
set case {
    corners {ss ff} steps {ss 20 ff 12} limit 8 gain 1.0 rounds 8 tolerance 10 guard 25
    pins {
        u_slice0/core_clk {base {ss 700.0 ff 420.0} delay {ss 24.3 ff 14.2} first {ss 1.5 ff 0.8}}
        u_slice1/core_clk {base {ss 688.2 ff 405.1} delay {ss 24.0 ff 14.0} first {ss 1.2 ff 0.6}}
        u_slice2/core_clk {base {ss 675.4 ff 398.3} delay {ss 24.1 ff 14.1} first {ss 1.4 ff 0.7}}
        u_slice3/core_clk {base {ss 668.8 ff 389.0} delay {ss 24.4 ff 14.3} first {ss 1.3 ff 0.7}}
        u_slice4/core_clk {base {ss 660.1 ff 380.6} delay {ss 24.2 ff 14.1} first {ss 1.6 ff 0.9}}
        u_slice5/core_clk {base {ss 655.0 ff 372.4} delay {ss 23.9 ff 14.0} first {ss 1.1 ff 0.6}}
        u_slice6/core_clk {base {ss 650.2 ff 368.0} delay {ss 24.0 ff 14.2} first {ss 1.4 ff 0.8}}
        u_slice7/core_clk {base {ss 646.5 ff 365.4} delay {ss 24.3 ff 14.1} first {ss 1.5 ff 0.8}}
    }
}

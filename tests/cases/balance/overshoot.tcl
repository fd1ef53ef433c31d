# The buffer delays are half as large again as the first guess at both
# corners, and the first buffer on a pin adds 6 ps more at SS: the first
# change overshoots and the balance has to take buffers back.
set case {
    corners {ss ff} steps {ss 20 ff 12} limit 8 gain 1.0 rounds 8 tolerance 10 guard 25
    pins {
        u_slice0/core_clk {base {ss 812.0 ff 501.0} delay {ss 31.0 ff 18.5} first {ss 6.0 ff 3.0}}
        u_slice1/core_clk {base {ss 790.5 ff 480.2} delay {ss 30.2 ff 18.0} first {ss 6.0 ff 3.0}}
        u_slice2/core_clk {base {ss 770.0 ff 466.7} delay {ss 30.8 ff 18.3} first {ss 6.0 ff 3.0}}
        u_slice3/core_clk {base {ss 751.3 ff 446.1} delay {ss 31.4 ff 18.8} first {ss 6.0 ff 3.0}}
        u_slice4/core_clk {base {ss 803.9 ff 497.4} delay {ss 30.5 ff 18.1} first {ss 6.0 ff 3.0}}
        u_slice5/core_clk {base {ss 781.2 ff 474.0} delay {ss 30.9 ff 18.4} first {ss 6.0 ff 3.0}}
        u_slice6/core_clk {base {ss 760.6 ff 458.8} delay {ss 31.1 ff 18.6} first {ss 6.0 ff 3.0}}
        u_slice7/core_clk {base {ss 742.0 ff 440.3} delay {ss 30.0 ff 17.9} first {ss 6.0 ff 3.0}}
    }
}

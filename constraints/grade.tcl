# The speed grade that a session times: 1g1 (clk at 1.1 GHz, 909 ps, as released) or 1g2 (clk at 1.2 GHz,
# 833 ps). The grade is read from GRADE, a Tcl variable (sign-off's mode variables) or else an environment
# variable; a session that names neither times 1g1. The same layout is signed off at both grades.
# At 1g2 the neighbours run at 1.2 GHz too, and every port budget on clk keeps its share of the period
# (833/909 of the 1g1 budget, rounded up to the ps). APB on pclk and scan shift are the same at both grades.
if {[info exists ::GRADE]} {
    set grade $::GRADE
} elseif {[info exists ::env(GRADE)]} {
    set grade $::env(GRADE)
} else {
    set grade 1g1
}
set grade_table {
    1g1 {period 909 ingress 410 pass_in 500 pass_out 450 axi_in 450 axi_out 500 desc 410 reset 410 scan 410}
    1g2 {period 833 ingress 376 pass_in 459 pass_out 413 axi_in 413 axi_out 459 desc 376 reset 376 scan 376}
}
if {![dict exists $grade_table $grade]} {
    error "constraints/grade.tcl: unknown speed grade '$grade' (1g1 or 1g2)"
}
set grade_budget [dict get $grade_table $grade]
set clk_period [dict get $grade_budget period]
# kv_core's generated budgets of this grade: constraints/kv_core.budgets.sdc at 1g1, kv_core_1g2.* at 1g2
set grade_prefix [expr {$grade eq "1g1" ? "kv_core" : "kv_core_$grade"}]

OCC capture-window check
========================

checks/occ runs both OCCs (core at 1.0 ns, MAC at 1.28 ns) through the tester sequence sixteen times, with the
fall of scan_en stepped across the functional period. On the RTL it prints::

    OCC PASS: 16 capture windows for each OCC

To see the check fail, ``make check-occ-bad`` applies tests/cases/occ_gate_se_on_scan_en.patch, which ties the
OCC gate's test enable to scan_en as the first plan had it. The check then reports 131 errors, among them::

    OCC FAIL at 26500 ps: occ_check_tb.core_monitor.fail high for 0 ps, less than half a period
    OCC FAIL at 154000 ps: occ_check_tb.core_monitor.fail functional-rate pulse (500 ps) during shift

so the gate runs free during shift and the switch to capture cuts a runt pulse, as the second reading of the
plan predicted. Both results come from the RTL with the kit's cells replaced by the behavioural models in
tb/models/asap7_cells_l.v. The check has not been run on a netlist with a clock tree yet.

Run 7: first clock tree, on the run 6 RTL
==========================================

Run 7 placed the RTL of commit 425ec4d (run 6 with one D2H data check
changed) and took it through the new clock tree stage. It ran twice, once
to the end of hold repair and once stopped right after the tree for
analysis. It was not routed. Placement came out as in run 6: WNS +12.8 ps,
72,745 cells, 56.6% utilization.

Clock tree
----------

The tree put core_clk's unit clock gates near the root and balanced the
gated subtrees below them. The registers arrived 560 to 690 ps after the
clock pin at the slow corner, most of them between 610 and 670 ps, while the
unit gates themselves were clocked at 206 to 229 ps::

    Clock core_clk
      673.1 source latency u_core_reset.stages[1]$_DFF_P_/CLK ^
     -206.4 target latency u_dir_pipe.u_clock_gate.u_icg/CLK ^

A gate's enable is launched by late registers and checked against the
gate's early clock, so the tree cost the gate enables about 450 ps. The
worst was egress's gate, whose enable came from S4's push decisions::

       0* | ... | -278.289 |  -6424.4 | -10350.5 |  315 | u_egress.u_gate.u_icg/ENA
    final | ... |  -11.869 |  -1145.1 |    -11.9 |    1 | u_egress.u_gate.u_icg/ENA

Repair brought every other endpoint to zero. Egress now opens its gate on
S4's registered valid, which is set a cycle before any push (commit
fe5f6e9).

Hold and the scan order
-----------------------

Hold repair found 9,211 endpoints short, the worst a shift path::

    [INFO RSZ-0046] Found 9211 endpoints with hold violations.
            0 |  0 |  0 |  0 | +0.0% | -194.740 | -147428.625 | u_dir_pipe.port_value[42]$_DFF_P_/SI

Counted at the fast corner straight after the tree, 3,767 endpoints were
short, 2,456 of them scan inputs. The chains were sorted by location alone,
so neighbours in a chain often sat on different gated subtrees, up to 200
ps apart. The chains now keep the flops of each clock branch together
(:doc:`../doc/scan`). On the same netlist and tree settings this left 1,184
endpoints short at the fast corner, 21 of them scan inputs, and the worst
hold slack went from -86.9 ps to -79.3 ps. The scan wiring grew from about
20,000 um to 73,000 um.

Structure and crossings
-----------------------

The sign-off command's structure and crossing checks ran on the placed
database and found three faults in the design and the flow:

- The reset synchronizer's first stage also fed the link readies, as the
  reset of the next cycle. The reset now passes a third flop, and the
  readies take the second (commit fe5f6e9).
- Eight payload outputs read as driven twice and eight loops. Repair had
  buffered the ports' nets, and the port's name stayed on the inner net, so
  a netlist written from the database read that net as the port bit. The
  flow now gives every port's net its port's name before writing
  (commit 2c10a2b).
- The management crossing had no entries, 19 outputs are constant by the
  specification and d2h_req_nt is ignored. These now stand in the sign-off
  configuration.

Not run: routing, extraction and sign-off timing.

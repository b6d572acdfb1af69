First synthesis and the candidate count
=======================================

Synthesis of the full RTL at the slow corner, RVT and LVT, with every register kept
and clock gates inferred (``make synth``). The first run used the package default of
13 disparity candidates, at commit 3a04905.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells at 13
     - Cells at 17
     - Plan estimate at 13
   * - ``u_disparity``
     - 10,782
     - 13,545
     - 12,000
   * - ``u_reconstruction``
     - 8,555
     - 8,813
     - 15,000
   * - ``u_shading``
     - 4,809
     - 4,779
     - 6,000
   * - ``u_line_buffer``
     - 2,753
     - 2,767
     - 4,000
   * - ``u_stream``
     - 1,942
     - 1,941
     - 1,500
   * - ``u_regs``
     - 1,269
     - 1,261
     - 2,500
   * - top and ``u_clock_divider``
     - 21
     - 23
     - 10
   * - Total
     - 30,138
     - 33,129
     - 41,010

The same RTL at other candidate counts gave 26,878 cells at 9, 31,461 at 15 and
33,129 at 17, about 780 cells a candidate. Reaching 50,000 would take about 39
candidates, outside the accepted range of 9 to 17. ``NUM_DISPARITIES`` was set to 17,
the nearest the range allows (commit 5cbc745), and the planned size is corrected to
about 33,000 cells rather than padded. The synthesis maps adders to full-adder and
majority cells and shares the filter's column squares between neighbouring windows,
which is why reconstruction came in far under its estimate.

At 17 candidates the netlist has 7,436 registers and 1,176 clock gates, 80.3% of its
logic cells are RVT and none is SLVT. Against the flow constraints (35 ps uncertainty,
ideal clocks) the worst setup slack is +182 ps. Against the tighter 750 ps sizing of
the synthesis constraints it is -88 ps, on the guided filter's column sums, the
shading multiply and the filter mean; these left enough margin at placement (next
record) to be kept as they are. Equivalence of the netlist with the RTL passes in
14 s; a netlist with one gate changed is refused.

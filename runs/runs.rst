Runs
====

One row per run that decided something. Slack figures are at the slow corner with 5%
OCV and the specification's uncertainty; the commit is that of the RTL and flow used.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - `First synthesis <01_first_synthesis.rst>`_, 13 candidates
     - 3a04905
     - synthesis
     - -87 (750 ps sizing)
     - -5,247
     -
     -
     -
     - 10,816 with macros
   * - Synthesis, 17 candidates
     - 5cbc745
     - synthesis
     - +182 (flow constraints)
     - 0
     -
     -
     -
     - 11,271 with macros
   * - `Placement <02_placement.rst>`_
     - 8c3d5ea
     - detailed placement
     - 0 (worst +118)
     - 0
     - +10
     - 0.2% of the die
     -
     - 12,174 with macros
   * - `Routing <03_routing.rst>`_
     - a18598b
     - routed, filled, GDS
     - +61.7 (sign-off +74.7)
     - 0
     - +7.3 FF (sign-off +2.3 in shift)
     - 0
     - 0 router, deck clean
     - 12,311 with macros
   * - `Sign-off <04_signoff.rst>`_
     - 377250a
     - SIGNOFF PASS
     - +74.7
     - 0
     - +2.3 (shift FF)
     - 0
     - 0
     - 12,311 with macros

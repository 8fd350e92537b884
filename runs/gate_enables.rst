Clock-gate enables after the tree
=================================

Two clock trees were built from the same flow at 8 and 4 threads: the first on
the RTL of commit ff43e44 (flow of commit 98d2c42, run A), the second on commit
7dac099 (run B), whose only change is the unit gates' enables and a
``repair_design`` ahead of setup repair. Both were timed at SS on placement
parasitics from ``cts.odb`` in a side session, before any later stage.

Cause
-----

The unit gates stand at the root of the tree. In run A the tracker's gate saw
its clock at 208 ps and the tracker's registers at 842 ps, so an enable
launched by a tracker register had the cycle less 634 ps. The tracker's enable
was the reduction of its busy flags, five gate levels and four buffers, and
missed by 431 ps::

    u_tracker.send_second_reg/QN (SDFHx1_ASAP7_75t_R)     1.26  36.11   84.12  926.06
    ...
    _134137_/Y (INVx2_ASAP7_75t_L)                       27.98 123.61   48.00 1518.60
    u_cg_tracker.u_icg/ENA (ICGx2_ASAP7_75t_R)                 226.53   64.84 1583.44
    slack (VIOLATED)                                                         -396.66

The register-to-register misses had a second cause. With no electrical repair
after the tree, a request-pipeline flop drove 44 fF with 701 ps of slew, and
an AOI21x1 drove a Yosys gate's enable with 541 ps.

Fix
---

Each unit's work now passes a register (``unit_held``) before it reaches the
gate, and only the arrivals of the cycle go to the gate directly. Work that a
unit holds in one cycle was held or arrived in the cycle before, so the gate
is open whenever the unit has work, and stays open one cycle longer when the
unit goes idle. The data-bank gate opens on every lookup, not only on a hit,
which takes the tag compare off its enable. The tree stage runs
``repair_design`` before setup repair.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure at SS
     - Run A
     - Run B
   * - clk latency, arrays included (ps)
     - 797 to 873
     - 732 to 793
   * - balancing buffers
     - 4,845
     - 3,918
   * - setup WNS after 100 repair moves (ps)
     - -508.4
     - -308.4
   * - setup TNS (ns)
     - -248.5
     - -21.0
   * - failing endpoints: D pins, worst (ps)
     - 2,458, -215.7
     - 494, -137.2
   * - failing endpoints: unit gate enables, worst (ps)
     - 5, -430.8
     - 5, -123.6
   * - failing endpoints: Yosys gate enables, worst (ps)
     - 53, -531.7
     - 69, -310.2
   * - failing endpoints: array pins, worst (ps)
     - 219, -144.7
     - 29, -55.9
   * - hold WNS at SS / FF after repair (ps)
     - +5.6 / -2.8
     - +8.4 / -0.8
   * - cells after the tree
     - 99,246 before hold repair
     - 104,078

In run B the worst gate enables belong to the AXI pin registers
(``axi_araddr``, ``r_data``, ``axi_wdata``, ``axi_awaddr``), which load on
``axi_arready``, ``axi_rvalid`` and ``axi_wready``. Such an input reaches the
gate's enable against a clock about 200 ps ahead of the reference register,
which leaves nothing of the 476 ps that the 590 ps budget allows. Synthesis
now leaves those registers with their enable multiplexers (commit 793da9a).
The next two gates behind them stage RXDAT beats in the line buffers
(-178 and -161 ps) and were left as they are.

Bench runs pass on both RTL versions. The tree of run B was not routed; the
flow moved on to commit 793da9a.

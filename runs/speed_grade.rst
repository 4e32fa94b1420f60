1.2 GHz speed grade
===================

The speed grade closes the block with ``clk_core`` at 833 ps. The plan
and the budgets are in the specification (Speed grade). This record
holds the path classes that set the plan, each attempt, and the release
figures against release 1.1.

Release 1.1 at 833 ps
---------------------

We timed the release 1.1 layout (release commit 1773c75) with the
constraints at 833 ps, with the scan ports in ``func`` at half the period
and everything else as in release 1.1. The sign-off command's timing
group (``signoff run ... --only timing``, extracted afresh) reads:

.. code-block:: text

   FAIL  slack        31 of 36 items passed
     fail setup/func/SS: -0.12518 ns, g_engine[1].u_engine.u_parser.read_pointer[4]$_DFFE_PP_/QN to
          g_engine[1].u_engine.u_parser.lower_select$_DFFE_PP_/D; 1012 of 30943 endpoints miss, by 53.87 ns in all
     fail output_setup/func/SS: -0.089318 ns, u_fetch.request_valid$_DFFE_PP_/QN to mem_req_valid;
          43 of 382 endpoints miss, by 2.947 ns in all
     fail setup/func/TT: -0.046093 ns, mem_req_ready to u_fetch.mem_req_addr[19]$_DFFE_PP_/D
     fail setup/func/FF: -0.009372 ns, mem_req_ready to u_fetch.mem_req_addr[19]$_DFFE_PP_/D

``make path-classes`` on the same layout and the sign-off run's SS
parasitics groups the failing endpoints by start and end unit. Its
timing of the memory port output reads 35 ps worse than the sign-off
command's (-124.3 against -89.3 ps). We did not trace the difference,
and the table is used only to rank the classes. The worst path of each
class, data path and slack, is in ``speed_grade/worst_release11.txt``.

.. include:: speed_grade/classes_release11.rst

The cause of each class:

- Logic depth. The parser's token loop (29 stages, 807 ps of cells and
  22 ps of wire on 20 um) and the parser's piece registers into the copy
  unit, the fetch lane's pointers, the metadata cache's parked and miss
  registers, and the event counters are all over 700 ps of cells. The
  select lines of the parser's head-window shifter and lower bank fan out
  to hundreds of mux bits and spend about 100 ps in buffer trees.
- Port register placement. The memory port registers sit 160 to 175 um
  from the east-edge pins, so the 183 ps inside the block go to wire and
  repeaters. ``mem_req_ready`` loads the hold mux of about 45 flops, and
  ``mem_req_valid`` passes the reset bypass's gates before its output.
- Skew. The macro classes lose the schedule's early macro clocks (15 ps
  into the history write ports, 33 to 42 ps into the chunk banks) on top
  of logic depth.
- Wire. The classes between the parser, the fetch lanes and the line
  stage span 90 to 135 um.

No class is caused by clock skew between flops, which stays within a few
ps on every worst path.

G1: the global-route estimate against extraction
================================================

R2 read -56.1 ps after the repairs at global route and -85.3 ps at sign-off, with 1,093 endpoints failing against 340.
To find where the 30 ps and the extra endpoints come from, R2's routed netlist (``5_2_drt.odb``) was timed three ways in one slow-corner session of the flow's constraints: on the extracted parasitics that the ECO stage writes (``5_3_eco_input.spef``), on the global router's estimate from the guides that detailed routing followed, and on the placement estimate.
The probe ran outside the repository and is not a project check.

.. list-table::
   :header-rows: 1

   * - parasitics of R2's routed netlist
     - setup WNS (ps)
     - TNS (ns)
     - wire capacitance, all nets (pF)
   * - extracted
     - -85.3
     - -22.2
     - 362.8
   * - global-route estimate
     - -58.0
     - -1.5
     - 349.7
   * - placement estimate
     - -56.8
     - -5.3
     - 288.8

The totals agree within 4%, but the long nets do not.
Per net, the extracted wire capacitance over the estimate has a median of 0.70 for nets under 1 fF, 1.04 for 2 to 5 fF, 1.07 for 5 to 10 fF, 1.15 for 10 to 20 fF and 1.16 for 20 to 40 fF.
Of the 3,000 worst endpoints on extraction, 1,016 fail, and 856 of those pass on the estimate.

The worst of them lose about 90 ps.
``u_fetch4.g_entry[1].mask[21]_reg/D`` has +38.6 ps on the estimate and -54.4 ps extracted, through a chain of weak drivers on nets of 5 to 19 fF (BUFx2, NOR2x1, AND3x1 and INVx1 driving 7 to 10 loads at 90 to 220 ps of slew).
Each net carries 10 to 20% more capacitance once routed, and each stage loses 3 to 21 ps:

.. code-block:: text

   cell                 load fF est/ext   slew ps est/ext   delay ps est/ext
   _115502_ NOR2x1         4.9 / 5.9        76.2 / 88.3       74.6 / 90.1
   _141569_ AND3x1        11.8 / 14.0      183.6 / 218.1     137.2 / 155.1
   _141571_ INVx1         10.8 / 12.6      156.9 / 177.8     125.8 / 147.2
   _141602_ BUFx2         17.2 / 19.2       87.7 / 98.0       90.3 / 98.9

The repair at global route never saw these paths, since they passed on the estimate by up to 40 ps.

Trial with a raised estimate
----------------------------

G1 ran the global-route stage of the flow on R2's tree (``4_cts.odb``) at 4 threads, in a work tree of its own, with the capacitance of M2 to M7 in the estimate raised by 15% (the median of the 10 to 40 fF nets), so that the repairs would meet the routed loads.

.. list-table::
   :header-rows: 1

   * - global-route stage
     - R2 (platform estimate)
     - G1 (capacitance +15%)
   * - before the repairs
     - -313.7 ps, TNS -183.6 ns
     - -328.1 ps, TNS -381.8 ns
   * - setup repair, last line
     - -55.4 ps, 340 endpoints
     - -88.4 ps, 275 endpoints, TNS -3.9 ns
   * - setup repair's work
     - not kept
     - 2,669 cells resized, 425 buffers added, 78 removed
   * - hold repair
     - 1,174 endpoints, 561 buffers; FF -4.8 ps after the route of the changed nets
     - 1,374 endpoints at its start; -31.1 ps at ``u_fetch3.skid_line[24]_reg/SI`` after 1,608 buffers, and no progress for the last 500

G1 was stopped in its hold repair, after 83 minutes, when pass V1's detailed routing needed the memory, so it has no repaired database and no route.
R2's stage log was read for this table and then overwritten by G1's, because the work tree's build folder had been made with hard links to R2's and shared its log files. R2's other figures are in its record.

What it shows
-------------

The estimate is not low on the whole, so a uniform raise pays on the long nets and is charged on every short one.
In G1 it doubled the TNS that the repair started from, ended the setup repair 33 ps worse on its own terms than R2 had (on fewer endpoints), and made the hold repair at the fast corner insert almost three times R2's buffers without ending.
It is not taken into the flow.
The routed loss sits on weak cells driving many loads at slews of 100 to 220 ps, where a 15% load error costs most.
The fix that follows from that is to keep data slews low during the repairs (a max transition for data in the flow's constraints, well under the sign-off limit of 0.32 ns) or to repair setup with a margin on the nets over 10 fF, and then to judge the result on a routed pass, since no estimate at global route can show it.

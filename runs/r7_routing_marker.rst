r7: the r5 Metal2 marker and the ECO stage
==========================================

Run r5's sign-off routing check reported one marker, ``Metal Spacing/Metal2: net5619 at 373.987 1022.598 um``,
and the ECO stage had routed that net again by name on every build since. We looked at the spot on the r5 DEF and
routed the r6 global-route database again (``make ... PNR_DIR=build/route_e/{base,fix}`` from ``7_grt.odb``,
detailed routing on 4 threads) with the marker list removed.

The marker sits on the Metal2 pad of the Via1 on ``_51966_/B1`` (``sg13g2_a22oi_1``, mirrored), placed off the track
grid. The route closes a small loop around the pad, and the router filled the two gaps to the net's own wires
(0.145 um and 0.005 um) with patches. With the patches merged the shape has no notch, so it is legal. The router's
own checker reported no violation there after detailed routing, and every KLayout DRC report of the r5 run has
0 markers there. Same-net spacing, minimum enclosed area, notch, wrong-direction and end-of-line rules give no
marker at the spot, and min-step or on-grid-only checks fire on thousands of legal places, so no rule was tightened.

The fix is in the ECO stage: it takes markers only from a sign-off routing report of the same layout
(``ECO_NETS_FILE``), and stops on an unparsed line, an unknown net or a marker more than 1 um from its net's wire,
because net names are reused between layouts.

.. list-table::
   :header-rows: 1

   * - flow
     - ECO stage
     - router violations
     - sign-off routing check
     - setup / hold (ns, flow)
   * - marker list by name
     - 14 s, re-routed an unrelated net5619
     - 0
     - PASS
     - +0.875 / +0.074
   * - report of the same layout only
     - 6 s, nothing to do
     - 0
     - PASS
     - +0.875 / +0.074

Both detailed routes wrote the same ``8_route.def``. The sign-off routing check reported no marker on the layouts of
runs r6, r10, r11 and r12. Not run here: KLayout DRC, LVS and the whole sign-off on these two layouts. Should such a
marker come back on a later layout with no DRC marker at its place, it belongs in ``signoff/pending`` as a ``tool:``
row.

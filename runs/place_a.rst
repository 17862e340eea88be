Placement A: first placement
============================

The first full run took the RTL as it stood before the unit commits, through synthesis,
floorplan, scan swap, power grid and placement in 50 s. The layout read the kit's own
technology LEF and Liberty.

::

    worst slack max 0.23
    tns max 0.00
    scan chains: 836 835 835 835 835 836 835 835 835 835 836 835 835 835 835 108
    Total          5458870       1433489           26.26%             0 /  2 / 22

Timing and the floorplan check passed, but the early sign-off could not read the placed
DEF, because its reader found no generated via rule named ``viaTop1Array``
(``tools/logs/place_a.txt``). Sign-off reads the flow
platform's technology LEF, whose via rules carry other names than the kit's. The flow
now reads the same LEF files as sign-off, so that every via it writes is known there.

Not checked: hold, crossings, and the early sign-off, which did not get past reading
the layout.

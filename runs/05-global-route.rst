Run 05: global routing
======================

Global routing of the repaired tree of commit ``bfc0774``, with 30 congestion iterations and layer adjustments of
0.45, 0.35, 0.2 and 0.1 on met1 to met4, ended with 37 overflows. The antenna repair that follows it then stopped
on GRT-0232 ("Routing congestion too high"), so the stage wrote no database and detailed routing was not started.

.. code-block:: text

   Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
   met1      548071   222477     40.59%     0 /  1 /  1
   met2      616826   173663     28.15%     0 /  1 / 21
   met3      562961   168177     29.87%     1 /  0 / 15
   met4      439492    34772      7.91%     0 /  0 /  0

Every one of the 18 congested gcells lies in the row from y = 1538.7 to 1545.6 um, above coefficient banks 0 and
1, and the nets in them are the banks' port-0 read data, the host write data and the address of bank 0:

.. code-block:: text

   srcs: net:u_fir.gen_pair\[0\].u_pair.u_coef_bank.rw_read_data[22] net:u_fir.gen_pair\[0\].u_pair.u_coef_bank.rw_read_data[9]
   bbox = (841.8000, 1538.7000) - (848.7000, 1545.6000)

The north macros are mirrored, so their port-0 pins stand on their top edge at y = 1539.5 um, 0.8 um inside that
gcell row. The global router counts the row's vertical tracks there as blocked (capacity 0 in the report), so the
pins of the whole row must leave through the gcells at the macro's ends. The south row's top edge has the same
offset but faces the open band and reported no overflow. A trial with lower adjustments on met2 and met3 (0.2 and
0.1) left 10 overflows in the same row, at the west end of coefficient bank 0 where the host bus arrives.

A second run put the north row's top edge on a gcell boundary (y = 1545.6 um), with everything else as in
``bfc0774``. Placement and the tree came out alike (functional setup −0.007 ns after repair, hold clean with 311
buffers), but global routing ended with 82 overflows, 60 of them on one net:

.. code-block:: text

   met3   562943   164556   29.23%   2 / 1 / 21
   met4   441481    32653    7.40%   0 / 1 / 60

   place24668/X (buf_4) at (646.9, 1554.6) -> u_fir.gen_pair[0].u_pair.u_coef_bank.u_macro/din0[18] at (708.4, 1545.1)

The pin lies 0.5 um below the macro's top edge, so with the edge on the boundary the pin's gcell is wholly inside
the macro, its edge to the row above has no capacity, and the router took the net down across the macro on met4.
The other 22 overflows are host-bus nets north-west of coefficient bank 0. The boundary placement was therefore
dropped and the floorplan left as in ``bfc0774``. The port-0 pins of the mirrored north row need an edge offset at
which both the pin's gcell and the edge above it keep capacity, or a wider north strip for the host bus; neither
was tried at this commit, and detailed routing has not been started.

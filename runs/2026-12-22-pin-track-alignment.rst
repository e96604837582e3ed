Router faults at the pins of the west-facing middle column
==========================================================

With the floorplan of the first placement, the router left 355 faults after
``make route``, every one of them within 0.1 um of x = 112.75, the west edge of
``u_line_buffer_3`` and ``u_pool_scale``. They were cut-spacing faults between the V5 cuts
of neighbouring pins, end-of-line and spacing faults on M5, and shorts:

.. code-block:: text

   violation type: Cut Spacing
           srcs: net:_014124_ net:_014125_
           bbox = (112.7520, 131.9360) - (112.7760, 131.9680) on Layer V5

The same pins on the other macros routed clean. The pins are 24 nm wide on M4 at the
macro edge, and the router reaches each of them on the M5 track that crosses it. At the
two failing macros that track ran 12 nm inside the edge, because their x (112.752) lay on
the 48 nm grid of the M5 tracks. At the line buffers of the abutting column and at
``u_weights_gate_expand`` it runs 18 nm inside, and at the other memories 6 or 16 nm.

The floorplan now moves a free-standing macro whose pins face west east by whole sites
until an M5 track runs 18 nm inside its pin edge. ``u_pool_scale`` and
``u_line_buffer_3`` moved by 0.378 um to x 113.130, which widens the channel in front of
them from 15.04 to 15.42 um and leaves 16.99 um before ``u_weights_depthwise``.
``u_weights_gate_expand`` stood on such a track already.

=========================  ===================  ==================  =============
Middle column x            Track inside pins    Router faults       Placed WNS
=========================  ===================  ==================  =============
112.752 um                 12 nm                355                 +68.8 ps
113.130 um                 18 nm                0                   +72.4 ps
=========================  ===================  ==================  =============

Both routes used the kit's own LEF of every macro, so the layout needs no changed macro
view. The clock tree and routing steps were those of the flow at the time; the routed
slack of that run (+26.7 ps setup before the ECO step) is the back end's to record.
Only the rule that the fault disappears was tested, not why a track 12 nm inside the
edge breaks the rules while 6 and 16 nm do not.

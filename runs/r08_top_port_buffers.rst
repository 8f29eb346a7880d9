Port buffers and parasitic scaling at the top
=============================================

To answer the slack and port-buffer items of record r07, the top's flow was given the slice's
settings: capacitance scaled by 1.12 at slow and 0.88 at fast, a buffer on every port, ``mbist_en``
free in layout, and routed repair with 0.15 ns of margin. It was built in a separate folder from
the same slice views.

Global routing stopped::

  [WARNING GRT-1285] 520 nets must cross the edge of the area from (0.0, 1418.4) to (7.2, 2109.6) um,
  but at these settings the router counts 22 tracks across it, so the route can't finish.
  Macros there: u_slice2, u_slice3.
  [ERROR GRT-0116] Global routing finished with congestion.

The 520 descriptor ports on the west edge run straight into the slices, which already buffer them.
A buffer at the top must sit in the top's own area, away from the edge, so every descriptor net has
to come back out through the 7.2 um margin. The settings were taken out again (commit b971e2b); the
top keeps the routed layout of r07. A top that buffers only its own ports, with the descriptor ports
left to the slices, was not tried.

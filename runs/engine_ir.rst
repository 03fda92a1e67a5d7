Engine static drop
==================

The whole sign-off of run e10 failed ``ir`` on both rails:

.. code-block:: text

   fail drop/VDD: 1.3676 % (at most 1), 9.57 mV at u_cache.u_ram.u_macro (54.076, 58.704)
   fail drop/VSS: 1.228 % (at most 1), 8.6 mV at u_cache.u_ram.u_macro (54.076, 58.704)

Cause: a macro's supply bars run on M4 and reach the grid only where an M5
strap crosses them. The core's M5 straps stand 5.4 um apart, so a register
file 8.4 um wide met one or two of them, and the current of the macro and the
cells around it went through those few vias.

Three layouts were tried, each from synthesis in a folder of its own:

======  ==========================================  =======  ===========
run     change                                      markers  drop
======  ==========================================  =======  ===========
ir2     M5 straps over the macros at 1.35 um        3        not judged
ir3     all core M5 straps at 2.7 um                1        not judged
ir4     M5 straps over the macros at 2.7 um         0        0.91%
======  ==========================================  =======  ===========

At 1.35 um the straps over the register files left the router no room to
reach one pin on M4 (a short to the macro's VSS bar); the denser core grid
cost tracks everywhere and left one marker. Run ir4 keeps the core grid and
doubles the straps over the macros only: it routes clean, setup at SS stays
at +16.8 ps, and ``signoff run --only power,ir`` reads 0.91% (6.4 mV) of
drop.

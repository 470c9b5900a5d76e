Tone pins on the notch wall
===========================

The 36 tone pins (``tone_valid``, ``tone_first``, ``tone_last``, ``tone_ready`` and ``tone_data[31:0]``) sit
on M4 on the notch's east-facing wall at x = 98.118 um, where the FFT buffer joins them from the notch. Each
pin is 0.084 um along x by 0.024 um and ends at the wall, and the pins take every 24th M4 track from
y = 96.300 to 136.620 um. On the earlier outline the router's detailed route ended with 72 markers at these
pins, while the sign-off routing check found none. We rebuilt the layout on the outline of commit d0c4605
with ``make route`` on 3 threads and read the router's marker reports of stages ``12_route`` and ``13_eco``.
All figures below come from that build unless a section names another run.

Markers
-------

Both stages end with the same 72 markers, and their two reports are identical byte for byte. The router
clears every other marker within its rounds, and then adds these 72 in a last pass over ports and fixed metal
against the notch.

.. list-table::
   :header-rows: 1

   * - Stage
     - End-of-line spacing, M4
     - Short, M4
     - Other markers
   * - ``12_route``
     - 36
     - 36
     - 0
   * - ``13_eco``
     - 36
     - 36
     - 0

Every pin has one marker of each kind. The first pin's pair reads as follows (router's messages in
``tools/logs/tone_pins.txt``).

.. code-block:: text

    violation type: Lef58SpacingEndOfLine
        srcs: net:tone_data[0] obstruction:
        bbox = (98.1180, 96.2480) - (98.1180, 96.3520) on Layer M4
    violation type: Short
        srcs: net:tone_data[0] obstruction:
        bbox = (98.1170, 96.2880) - (98.1190, 96.3120) on Layer M4

Diagnosis
---------

Each marker pairs one tone net with an obstruction that has no net and no cell. Nothing of the block lies at
x = 98.118 um above the notch corner but the wall itself, since the die is the L polygon of the floorplan and
the router takes the area outside it as an obstruction. The short is the pin's end touching the wall. Its box
is 1 nm either side of the wall and exactly as tall as the pin. The end-of-line marker is a line on the wall
over the pin's height and 0.04 um either side, the window of the M4 end-of-line rule (0.024 um of spacing at
a line end narrower than 0.025 um). We checked the four causes that the markers could have.

.. list-table::
   :header-rows: 1

   * - Possible cause
     - Finding
   * - Pin shape against the die edge
     - The 190 pins on the south and west edges reach the die's edge in the same way and carry no marker.
       Only the notch wall is counted.
   * - The notch as an obstruction
     - Yes. Trial routes with the pins set back from the wall (below) show that the router counts the notch as
       wide M4 metal, which the spacing table keeps 0.072 um from a minimum-width wire.
   * - Access direction
     - Each route enters its pin on M4 from the west, from a via 0.1 to 1.3 um inside the wall, and ends at
       the wall inside the pin. No metal goes past the pin, and the sign-off routing check finds no signal
       wire or pin outside the die.
   * - Track offset
     - None. The M4 tracks lie at y = 0.012 + k x 0.048 um (the platform's tracks, not the LEF's 0.003 offset),
       and every pin centre is on one (96.300 um is track 2,006). No marker is off-track or about width.

To find where the router stops marking, we routed the ``11_guides`` database again in scratch sessions, with
fill and the detailed route as ``flow/detail_route.tcl`` runs them and with the tone pins placed anew. These
routes were not timed, and nothing from them was kept in the flow.

.. list-table::
   :header-rows: 1

   * - Tone pins
     - Markers at the pins
   * - On the wall, 0.084 by 0.024 um (as built)
     - 36 end-of-line, 36 short
   * - On the wall, 0.168 um long, or left movable by the pin placer
     - 36 end-of-line, 36 short
   * - On the wall, 0.12 um tall (the next legal M4 width)
     - 36 short, 36 width table, 36 rectangles only
   * - 0.001 or 0.012 um from the wall
     - 36 end-of-line, 36 spacing
   * - 0.024 or 0.048 um from the wall
     - 36 spacing
   * - 0.072 um from the wall
     - none

The router's own setting for metal at the die's edge, which the Tools notes name, left the 72 markers of the
saved route as they were.

Every pin that touches the wall is marked, whatever its shape, so no pin placement meets both the router and
the floorplan's rule that the tone pins reach the wall. The markers are the notch's own edge. The technology
LEF has no rule on the die's edge, and its spacing and end-of-line rules need a second shape, which this
block does not have beyond the wall. In the parent the FFT buffer's wire continues each pin on the same net,
so the pin's end is no longer a line end there. Its other M4 has to keep the LEF's spacing from the pin ends,
as at the pins of any block. The pins therefore stay as they are, and ``flow/pins.tcl`` now says why in its
comments. The route settings and the repair stage's route need no change.

Sign-off routing check
----------------------

We ran the sign-off command's routing check alone on the routed DEF of this build (``signoff run
signoff/cli_rsrp.toml --only routing`` with an output folder of its own, 3 jobs, 5 min 44 s). It reruns a
checker on the technology LEF's rules, and then traces all wires, vias, pins and fill.

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - rules
     - 0 violations
   * - shorts
     - 0 shorts
   * - opens
     - 0 of 67,304 signal nets open
   * - inside
     - 0 signal nets with a wire or pin wholly outside the die
   * - top layers
     - no signal net above M7, no supply net above M9

The checker's strip east of x = 64.368 um holds the tone pins. Neither of its two tilings of that strip
marked a tone pin, and the check left out what they did mark as markers at tile edges. The check passed with
387,237 um of signal wire and 609,934 vias.

Before and after
----------------

Only comments in ``flow/pins.tcl`` changed. The pin stage's database came out identical, so make ran no later
stage again, and the routed timing reports are the same files.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Router markers, ``12_route`` and ``13_eco``
     - 72 and 72, all at the tone pins
     - 72 and 72, all at the tone pins
   * - SS setup and hold WNS
     - +41.9 ps, +19.8 ps
     - +41.9 ps, +19.8 ps
   * - TT setup and hold WNS
     - +200.5 ps, +10.5 ps
     - +200.5 ps, +10.5 ps
   * - FF setup and hold WNS
     - +253.6 ps, +5.9 ps
     - +253.6 ps, +5.9 ps
   * - TNS, every corner
     - 0
     - 0
   * - Global route overflow
     - 0
     - 0

The floorplan check passed on this build, with the tone pins on the notch wall on M4, and both of its bad
inputs failed as they should (six faults on the damaged placement, and the outline before freeze).

Open
----

The router's reports keep 72 markers and its logs warn that the layout does not close, so the markers of
each new route have to be read, and any that is not one of these 72 is a real fault. The goal of no router
marker was not met. The sign-off drc check and the GDS were not run on this outline, and no whole sign-off
run was made. The FFT buffer's side of the wall is not modelled, so the spacing of its own M4 from the pin
ends is left to the parent's check.

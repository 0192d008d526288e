=========
Floorplan
=========

Every placement in this record ran on the RTL before the freeze, in an
outline computed from it. At two lanes with the two stacks that was a core of
2,603.5 x 1,859.8 um. The frozen outline, first used in the *Second layout*,
is a core of 2,596.80 x 1,855.98 um in a die of 2,657.28 x 1,878.66 um.

Rows of macros
--------------

The plan's floorplan placed the memories in four rows of three, with the two
middle rows back to back and two vertical channels between the logic bands.
The first placement (three lanes, before the lane count was set) ended at
-4.16 ns and -1,852 ns TNS, most of it on unpipelined crossbar and reset paths
that the RTL and placement scripts then fixed. At two lanes the outline was
narrower, and the channels came to 150 um.

Global routing at placement on that floorplan::

    [INFO GRT-9038] Overflow: 88494 tracks on 46465 gcell edges, 36685 edges short of tracks.
    channel 1 crossing: 19629 tracks on 1247 gcell edges

The first run at two lanes on that floorplan was 340,038 tracks over; a
density limit of 40% over the crossing beside the middle rows and a reduced
layer adjustment there brought it to the figure above. The congestion map
still showed the channels beside the middle rows and the Metal5 over those rows
saturated. Every wire between the two logic bands, and every wire from a lane
in one band to a bank facing the other, had to pass those two channels, since
Metal1 to Metal4 are blocked over a macro and Metal5 runs horizontally. No
setting can add tracks there.

Two stacks
----------

The memories were moved into two stacks of six on the west and east edges.
Each stack is paired back to back, so every pin edge faces a horizontal
channel, and every channel opens into the centre column, which holds the
datapath. No wire needs to cross from one logic area to another. Same netlist,
same placement script::

    [INFO GRT-9038] Overflow: 22943 tracks on 15104 gcell edges, 1379 edges short of tracks.

.. list-table::
   :header-rows: 1

   * - Floorplan
     - Tracks over
     - Edges short
     - WNS (ns)
   * - four rows (two lanes)
     - 88,494
     - 36,685
     - +0.465
   * - two stacks (two lanes)
     - 22,943
     - 1,379
     - +0.465

The worst setup path at placement is the history bank's read into its
capture register, 6.76 ns from the clock to the register's input, with
0.465 ns left. It depends on the designed clock offset of the macros, which
the clock tree has to deliver.

What is left is at the channel mouths (channels 2 and 5) and in the centre
column, where the vector registers and their operand multiplexers sit.
``congestion_stacks.png`` shows it. A density limit of 45% over the channels
was tried to keep the datapath out of them; it left the rows 56,000 sites
short of the cells and placement could not legalize, so it was dropped. The
unbuffered gated core clock (14,180 sinks) is part of the estimate at this
stage and leaves it after the clock tree is built.

.. image:: place_stacks.png
   :width: 600

# Release 1.1: settings over the clock-tree, routing and finish stages' own

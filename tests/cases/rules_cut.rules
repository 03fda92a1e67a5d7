Extraction Rules for OpenRCX

DIAGMODEL ON

LayerCount 2
DensityRate 1  0

DensityModel 0

Metal 1 RESOVER
WIDTH Table 1 entries:  0.020

Metal 1 RESOVER 0
DIST count 2 width 0.020
0 0 0 0.05
0.020 0.020 0 0.05
END DIST

Metal 2 OVER
WIDTH Table 1 entries:  0.020

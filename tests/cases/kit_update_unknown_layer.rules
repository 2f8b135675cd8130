Extraction Rules for OpenRCX

DIAGMODEL ON

LayerCount 10
DensityRate 1  0

DensityModel 0

Metal 2 OVER
WIDTH Table 1 entries:  0.018

Metal 2 OVER 0
DIST count 2 width 0.018
0.018 9.6e-05 8.8e-06 0.0148
0.036 5.7e-05 1.0e-05 0.0148
END DIST

Metal 11 OVER 0
DIST count 1 width 0.018
0.018 9.6e-05 8.8e-06 0.0148
END DIST

END DensityModel 0

# Cut every average current limit to 0.1 uA, far under the real grid's currents
s/DCCURRENTDENSITY AVERAGE [0-9.]*/DCCURRENTDENSITY AVERAGE 0.0001/

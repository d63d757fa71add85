# Supply feed points, written by scripts/power_sources.tcl from the top's final database
# The top's met5 straps feed the partition through the via4 on its met4 supply pins, in partition coordinates.
[power]
sources.VDD = [
  ["met4", 115.460, 103.020],
  ["met4", 115.460, 143.820],
  ["met4", 115.460, 184.620],
  ["met4", 115.460, 21.420],
  ["met4", 115.460, 225.420],
  ["met4", 115.460, 266.220],
  ["met4", 115.460, 307.020],
  ["met4", 115.460, 347.820],
  ["met4", 115.460, 388.620],
  ["met4", 115.460, 429.420],
  ["met4", 115.460, 62.220],
  ["met4", 143.060, 103.020],
  ["met4", 143.060, 143.820],
  ["met4", 143.060, 184.620],
  ["met4", 143.060, 21.420],
  ["met4", 143.060, 225.420],
  ["met4", 143.060, 266.220],
  ["met4", 143.060, 307.020],
  ["met4", 143.060, 347.820],
  ["met4", 143.060, 388.620],
  ["met4", 143.060, 429.420],
  ["met4", 143.060, 62.220],
  ["met4", 170.660, 103.020],
  ["met4", 170.660, 143.820],
  ["met4", 170.660, 184.620],
  ["met4", 170.660, 21.420],
  ["met4", 170.660, 225.420],
  ["met4", 170.660, 266.220],
  ["met4", 170.660, 307.020],
  ["met4", 170.660, 347.820],
  ["met4", 170.660, 388.620],
  ["met4", 170.660, 429.420],
  ["met4", 170.660, 62.220],
  ["met4", 198.260, 103.020],
  ["met4", 198.260, 143.820],
  ["met4", 198.260, 184.620],
  ["met4", 198.260, 21.420],
  ["met4", 198.260, 225.420],
  ["met4", 198.260, 266.220],
  ["met4", 198.260, 307.020],
  ["met4", 198.260, 347.820],
  ["met4", 198.260, 388.620],
  ["met4", 198.260, 429.420],
  ["met4", 198.260, 62.220],
  ["met4", 225.860, 103.020],
  ["met4", 225.860, 143.820],
  ["met4", 225.860, 184.620],
  ["met4", 225.860, 21.420],
  ["met4", 225.860, 225.420],
  ["met4", 225.860, 266.220],
  ["met4", 225.860, 307.020],
  ["met4", 225.860, 347.820],
  ["met4", 225.860, 388.620],
  ["met4", 225.860, 429.420],
  ["met4", 225.860, 62.220],
  ["met4", 253.460, 103.020],
  ["met4", 253.460, 143.820],
  ["met4", 253.460, 184.620],
  ["met4", 253.460, 21.420],
  ["met4", 253.460, 225.420],
  ["met4", 253.460, 266.220],
  ["met4", 253.460, 307.020],
  ["met4", 253.460, 347.820],
  ["met4", 253.460, 388.620],
  ["met4", 253.460, 429.420],
  ["met4", 253.460, 62.220],
  ["met4", 281.060, 103.020],
  ["met4", 281.060, 143.820],
  ["met4", 281.060, 184.620],
  ["met4", 281.060, 21.420],
  ["met4", 281.060, 225.420],
  ["met4", 281.060, 266.220],
  ["met4", 281.060, 307.020],
  ["met4", 281.060, 347.820],
  ["met4", 281.060, 388.620],
  ["met4", 281.060, 429.420],
  ["met4", 281.060, 62.220],
  ["met4", 308.660, 103.020],
  ["met4", 308.660, 143.820],
  ["met4", 308.660, 184.620],
  ["met4", 308.660, 21.420],
  ["met4", 308.660, 225.420],
  ["met4", 308.660, 266.220],
  ["met4", 308.660, 307.020],
  ["met4", 308.660, 347.820],
  ["met4", 308.660, 388.620],
  ["met4", 308.660, 429.420],
  ["met4", 308.660, 62.220],
  ["met4", 32.660, 103.020],
  ["met4", 32.660, 143.820],
  ["met4", 32.660, 184.620],
  ["met4", 32.660, 21.420],
  ["met4", 32.660, 225.420],
  ["met4", 32.660, 266.220],
  ["met4", 32.660, 307.020],
  ["met4", 32.660, 347.820],
  ["met4", 32.660, 388.620],
  ["met4", 32.660, 429.420],
  ["met4", 32.660, 62.220],
  ["met4", 336.260, 103.020],
  ["met4", 336.260, 143.820],
  ["met4", 336.260, 184.620],
  ["met4", 336.260, 21.420],
  ["met4", 336.260, 225.420],
  ["met4", 336.260, 266.220],
  ["met4", 336.260, 307.020],
  ["met4", 336.260, 347.820],
  ["met4", 336.260, 388.620],
  ["met4", 336.260, 429.420],
  ["met4", 336.260, 62.220],
  ["met4", 363.860, 103.020],
  ["met4", 363.860, 143.820],
  ["met4", 363.860, 184.620],
  ["met4", 363.860, 21.420],
  ["met4", 363.860, 225.420],
  ["met4", 363.860, 266.220],
  ["met4", 363.860, 307.020],
  ["met4", 363.860, 347.820],
  ["met4", 363.860, 388.620],
  ["met4", 363.860, 429.420],
  ["met4", 363.860, 62.220],
  ["met4", 391.460, 103.020],
  ["met4", 391.460, 143.820],
  ["met4", 391.460, 184.620],
  ["met4", 391.460, 21.420],
  ["met4", 391.460, 225.420],
  ["met4", 391.460, 266.220],
  ["met4", 391.460, 307.020],
  ["met4", 391.460, 347.820],
  ["met4", 391.460, 388.620],
  ["met4", 391.460, 429.420],
  ["met4", 391.460, 62.220],
  ["met4", 419.060, 103.020],
  ["met4", 419.060, 143.820],
  ["met4", 419.060, 184.620],
  ["met4", 419.060, 21.420],
  ["met4", 419.060, 225.420],
  ["met4", 419.060, 266.220],
  ["met4", 419.060, 307.020],
  ["met4", 419.060, 347.820],
  ["met4", 419.060, 388.620],
  ["met4", 419.060, 429.420],
  ["met4", 419.060, 62.220],
  ["met4", 446.660, 103.020],
  ["met4", 446.660, 143.820],
  ["met4", 446.660, 184.620],
  ["met4", 446.660, 21.420],
  ["met4", 446.660, 225.420],
  ["met4", 446.660, 266.220],
  ["met4", 446.660, 307.020],
  ["met4", 446.660, 347.820],
  ["met4", 446.660, 388.620],
  ["met4", 446.660, 429.420],
  ["met4", 446.660, 62.220],
  ["met4", 474.260, 103.020],
  ["met4", 474.260, 143.820],
  ["met4", 474.260, 184.620],
  ["met4", 474.260, 21.420],
  ["met4", 474.260, 225.420],
  ["met4", 474.260, 266.220],
  ["met4", 474.260, 307.020],
  ["met4", 474.260, 347.820],
  ["met4", 474.260, 388.620],
  ["met4", 474.260, 429.420],
  ["met4", 474.260, 62.220],
  ["met4", 501.860, 103.020],
  ["met4", 501.860, 143.820],
  ["met4", 501.860, 184.620],
  ["met4", 501.860, 21.420],
  ["met4", 501.860, 225.420],
  ["met4", 501.860, 266.220],
  ["met4", 501.860, 307.020],
  ["met4", 501.860, 347.820],
  ["met4", 501.860, 388.620],
  ["met4", 501.860, 429.420],
  ["met4", 501.860, 62.220],
  ["met4", 529.460, 103.020],
  ["met4", 529.460, 143.820],
  ["met4", 529.460, 184.620],
  ["met4", 529.460, 21.420],
  ["met4", 529.460, 225.420],
  ["met4", 529.460, 266.220],
  ["met4", 529.460, 307.020],
  ["met4", 529.460, 347.820],
  ["met4", 529.460, 388.620],
  ["met4", 529.460, 429.420],
  ["met4", 529.460, 62.220],
  ["met4", 60.260, 103.020],
  ["met4", 60.260, 143.820],
  ["met4", 60.260, 184.620],
  ["met4", 60.260, 21.420],
  ["met4", 60.260, 225.420],
  ["met4", 60.260, 266.220],
  ["met4", 60.260, 307.020],
  ["met4", 60.260, 347.820],
  ["met4", 60.260, 388.620],
  ["met4", 60.260, 429.420],
  ["met4", 60.260, 62.220],
  ["met4", 87.860, 103.020],
  ["met4", 87.860, 143.820],
  ["met4", 87.860, 184.620],
  ["met4", 87.860, 21.420],
  ["met4", 87.860, 225.420],
  ["met4", 87.860, 266.220],
  ["met4", 87.860, 307.020],
  ["met4", 87.860, 347.820],
  ["met4", 87.860, 388.620],
  ["met4", 87.860, 429.420],
  ["met4", 87.860, 62.220],
]
sources.VSS = [
  ["met4", 101.660, 123.420],
  ["met4", 101.660, 164.220],
  ["met4", 101.660, 205.020],
  ["met4", 101.660, 245.820],
  ["met4", 101.660, 286.620],
  ["met4", 101.660, 327.420],
  ["met4", 101.660, 368.220],
  ["met4", 101.660, 409.020],
  ["met4", 101.660, 41.820],
  ["met4", 101.660, 449.820],
  ["met4", 101.660, 82.620],
  ["met4", 129.260, 123.420],
  ["met4", 129.260, 164.220],
  ["met4", 129.260, 205.020],
  ["met4", 129.260, 245.820],
  ["met4", 129.260, 286.620],
  ["met4", 129.260, 327.420],
  ["met4", 129.260, 368.220],
  ["met4", 129.260, 409.020],
  ["met4", 129.260, 41.820],
  ["met4", 129.260, 449.820],
  ["met4", 129.260, 82.620],
  ["met4", 156.860, 123.420],
  ["met4", 156.860, 164.220],
  ["met4", 156.860, 205.020],
  ["met4", 156.860, 245.820],
  ["met4", 156.860, 286.620],
  ["met4", 156.860, 327.420],
  ["met4", 156.860, 368.220],
  ["met4", 156.860, 409.020],
  ["met4", 156.860, 41.820],
  ["met4", 156.860, 449.820],
  ["met4", 156.860, 82.620],
  ["met4", 18.860, 123.420],
  ["met4", 18.860, 164.220],
  ["met4", 18.860, 205.020],
  ["met4", 18.860, 245.820],
  ["met4", 18.860, 286.620],
  ["met4", 18.860, 327.420],
  ["met4", 18.860, 368.220],
  ["met4", 18.860, 409.020],
  ["met4", 18.860, 41.820],
  ["met4", 18.860, 449.820],
  ["met4", 18.860, 82.620],
  ["met4", 184.460, 123.420],
  ["met4", 184.460, 164.220],
  ["met4", 184.460, 205.020],
  ["met4", 184.460, 245.820],
  ["met4", 184.460, 286.620],
  ["met4", 184.460, 327.420],
  ["met4", 184.460, 368.220],
  ["met4", 184.460, 409.020],
  ["met4", 184.460, 41.820],
  ["met4", 184.460, 449.820],
  ["met4", 184.460, 82.620],
  ["met4", 212.060, 123.420],
  ["met4", 212.060, 164.220],
  ["met4", 212.060, 205.020],
  ["met4", 212.060, 245.820],
  ["met4", 212.060, 286.620],
  ["met4", 212.060, 327.420],
  ["met4", 212.060, 368.220],
  ["met4", 212.060, 409.020],
  ["met4", 212.060, 41.820],
  ["met4", 212.060, 449.820],
  ["met4", 212.060, 82.620],
  ["met4", 239.660, 123.420],
  ["met4", 239.660, 164.220],
  ["met4", 239.660, 205.020],
  ["met4", 239.660, 245.820],
  ["met4", 239.660, 286.620],
  ["met4", 239.660, 327.420],
  ["met4", 239.660, 368.220],
  ["met4", 239.660, 409.020],
  ["met4", 239.660, 41.820],
  ["met4", 239.660, 449.820],
  ["met4", 239.660, 82.620],
  ["met4", 267.260, 123.420],
  ["met4", 267.260, 164.220],
  ["met4", 267.260, 205.020],
  ["met4", 267.260, 245.820],
  ["met4", 267.260, 286.620],
  ["met4", 267.260, 327.420],
  ["met4", 267.260, 368.220],
  ["met4", 267.260, 409.020],
  ["met4", 267.260, 41.820],
  ["met4", 267.260, 449.820],
  ["met4", 267.260, 82.620],
  ["met4", 294.860, 123.420],
  ["met4", 294.860, 164.220],
  ["met4", 294.860, 205.020],
  ["met4", 294.860, 245.820],
  ["met4", 294.860, 286.620],
  ["met4", 294.860, 327.420],
  ["met4", 294.860, 368.220],
  ["met4", 294.860, 409.020],
  ["met4", 294.860, 41.820],
  ["met4", 294.860, 449.820],
  ["met4", 294.860, 82.620],
  ["met4", 322.460, 123.420],
  ["met4", 322.460, 164.220],
  ["met4", 322.460, 205.020],
  ["met4", 322.460, 245.820],
  ["met4", 322.460, 286.620],
  ["met4", 322.460, 327.420],
  ["met4", 322.460, 368.220],
  ["met4", 322.460, 409.020],
  ["met4", 322.460, 41.820],
  ["met4", 322.460, 449.820],
  ["met4", 322.460, 82.620],
  ["met4", 350.060, 123.420],
  ["met4", 350.060, 164.220],
  ["met4", 350.060, 205.020],
  ["met4", 350.060, 245.820],
  ["met4", 350.060, 286.620],
  ["met4", 350.060, 327.420],
  ["met4", 350.060, 368.220],
  ["met4", 350.060, 409.020],
  ["met4", 350.060, 41.820],
  ["met4", 350.060, 449.820],
  ["met4", 350.060, 82.620],
  ["met4", 377.660, 123.420],
  ["met4", 377.660, 164.220],
  ["met4", 377.660, 205.020],
  ["met4", 377.660, 245.820],
  ["met4", 377.660, 286.620],
  ["met4", 377.660, 327.420],
  ["met4", 377.660, 368.220],
  ["met4", 377.660, 409.020],
  ["met4", 377.660, 41.820],
  ["met4", 377.660, 449.820],
  ["met4", 377.660, 82.620],
  ["met4", 405.260, 123.420],
  ["met4", 405.260, 164.220],
  ["met4", 405.260, 205.020],
  ["met4", 405.260, 245.820],
  ["met4", 405.260, 286.620],
  ["met4", 405.260, 327.420],
  ["met4", 405.260, 368.220],
  ["met4", 405.260, 409.020],
  ["met4", 405.260, 41.820],
  ["met4", 405.260, 449.820],
  ["met4", 405.260, 82.620],
  ["met4", 432.860, 123.420],
  ["met4", 432.860, 164.220],
  ["met4", 432.860, 205.020],
  ["met4", 432.860, 245.820],
  ["met4", 432.860, 286.620],
  ["met4", 432.860, 327.420],
  ["met4", 432.860, 368.220],
  ["met4", 432.860, 409.020],
  ["met4", 432.860, 41.820],
  ["met4", 432.860, 449.820],
  ["met4", 432.860, 82.620],
  ["met4", 46.460, 123.420],
  ["met4", 46.460, 164.220],
  ["met4", 46.460, 205.020],
  ["met4", 46.460, 245.820],
  ["met4", 46.460, 286.620],
  ["met4", 46.460, 327.420],
  ["met4", 46.460, 368.220],
  ["met4", 46.460, 409.020],
  ["met4", 46.460, 41.820],
  ["met4", 46.460, 449.820],
  ["met4", 46.460, 82.620],
  ["met4", 460.460, 123.420],
  ["met4", 460.460, 164.220],
  ["met4", 460.460, 205.020],
  ["met4", 460.460, 245.820],
  ["met4", 460.460, 286.620],
  ["met4", 460.460, 327.420],
  ["met4", 460.460, 368.220],
  ["met4", 460.460, 409.020],
  ["met4", 460.460, 41.820],
  ["met4", 460.460, 449.820],
  ["met4", 460.460, 82.620],
  ["met4", 488.060, 123.420],
  ["met4", 488.060, 164.220],
  ["met4", 488.060, 205.020],
  ["met4", 488.060, 245.820],
  ["met4", 488.060, 286.620],
  ["met4", 488.060, 327.420],
  ["met4", 488.060, 368.220],
  ["met4", 488.060, 409.020],
  ["met4", 488.060, 41.820],
  ["met4", 488.060, 449.820],
  ["met4", 488.060, 82.620],
  ["met4", 515.660, 123.420],
  ["met4", 515.660, 164.220],
  ["met4", 515.660, 205.020],
  ["met4", 515.660, 245.820],
  ["met4", 515.660, 286.620],
  ["met4", 515.660, 327.420],
  ["met4", 515.660, 368.220],
  ["met4", 515.660, 409.020],
  ["met4", 515.660, 41.820],
  ["met4", 515.660, 449.820],
  ["met4", 515.660, 82.620],
  ["met4", 74.060, 123.420],
  ["met4", 74.060, 164.220],
  ["met4", 74.060, 205.020],
  ["met4", 74.060, 245.820],
  ["met4", 74.060, 286.620],
  ["met4", 74.060, 327.420],
  ["met4", 74.060, 368.220],
  ["met4", 74.060, 409.020],
  ["met4", 74.060, 41.820],
  ["met4", 74.060, 449.820],
  ["met4", 74.060, 82.620],
]

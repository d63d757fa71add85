# Supply feed points, written by scripts/power_sources.tcl from the top's final database
# The top's met5 straps feed the partition through the via4 on its met4 supply pins, in partition coordinates.
[power]
sources.VDD = [
  ["met4", 115.460, 114.580],
  ["met4", 115.460, 155.380],
  ["met4", 115.460, 196.180],
  ["met4", 115.460, 236.980],
  ["met4", 115.460, 277.780],
  ["met4", 115.460, 318.580],
  ["met4", 115.460, 32.980],
  ["met4", 115.460, 359.380],
  ["met4", 115.460, 400.180],
  ["met4", 115.460, 440.980],
  ["met4", 115.460, 73.780],
  ["met4", 143.060, 114.580],
  ["met4", 143.060, 155.380],
  ["met4", 143.060, 196.180],
  ["met4", 143.060, 236.980],
  ["met4", 143.060, 277.780],
  ["met4", 143.060, 318.580],
  ["met4", 143.060, 32.980],
  ["met4", 143.060, 359.380],
  ["met4", 143.060, 400.180],
  ["met4", 143.060, 440.980],
  ["met4", 143.060, 73.780],
  ["met4", 170.660, 114.580],
  ["met4", 170.660, 155.380],
  ["met4", 170.660, 196.180],
  ["met4", 170.660, 236.980],
  ["met4", 170.660, 277.780],
  ["met4", 170.660, 318.580],
  ["met4", 170.660, 32.980],
  ["met4", 170.660, 359.380],
  ["met4", 170.660, 400.180],
  ["met4", 170.660, 440.980],
  ["met4", 170.660, 73.780],
  ["met4", 198.260, 114.580],
  ["met4", 198.260, 155.380],
  ["met4", 198.260, 196.180],
  ["met4", 198.260, 236.980],
  ["met4", 198.260, 277.780],
  ["met4", 198.260, 318.580],
  ["met4", 198.260, 32.980],
  ["met4", 198.260, 359.380],
  ["met4", 198.260, 400.180],
  ["met4", 198.260, 440.980],
  ["met4", 198.260, 73.780],
  ["met4", 225.860, 114.580],
  ["met4", 225.860, 155.380],
  ["met4", 225.860, 196.180],
  ["met4", 225.860, 236.980],
  ["met4", 225.860, 277.780],
  ["met4", 225.860, 318.580],
  ["met4", 225.860, 32.980],
  ["met4", 225.860, 359.380],
  ["met4", 225.860, 400.180],
  ["met4", 225.860, 440.980],
  ["met4", 225.860, 73.780],
  ["met4", 253.460, 114.580],
  ["met4", 253.460, 155.380],
  ["met4", 253.460, 196.180],
  ["met4", 253.460, 236.980],
  ["met4", 253.460, 277.780],
  ["met4", 253.460, 318.580],
  ["met4", 253.460, 32.980],
  ["met4", 253.460, 359.380],
  ["met4", 253.460, 400.180],
  ["met4", 253.460, 440.980],
  ["met4", 253.460, 73.780],
  ["met4", 281.060, 114.580],
  ["met4", 281.060, 155.380],
  ["met4", 281.060, 196.180],
  ["met4", 281.060, 236.980],
  ["met4", 281.060, 277.780],
  ["met4", 281.060, 318.580],
  ["met4", 281.060, 32.980],
  ["met4", 281.060, 359.380],
  ["met4", 281.060, 400.180],
  ["met4", 281.060, 440.980],
  ["met4", 281.060, 73.780],
  ["met4", 308.660, 114.580],
  ["met4", 308.660, 155.380],
  ["met4", 308.660, 196.180],
  ["met4", 308.660, 236.980],
  ["met4", 308.660, 277.780],
  ["met4", 308.660, 318.580],
  ["met4", 308.660, 32.980],
  ["met4", 308.660, 359.380],
  ["met4", 308.660, 400.180],
  ["met4", 308.660, 440.980],
  ["met4", 308.660, 73.780],
  ["met4", 32.660, 114.580],
  ["met4", 32.660, 155.380],
  ["met4", 32.660, 196.180],
  ["met4", 32.660, 236.980],
  ["met4", 32.660, 277.780],
  ["met4", 32.660, 318.580],
  ["met4", 32.660, 32.980],
  ["met4", 32.660, 359.380],
  ["met4", 32.660, 400.180],
  ["met4", 32.660, 440.980],
  ["met4", 32.660, 73.780],
  ["met4", 336.260, 114.580],
  ["met4", 336.260, 155.380],
  ["met4", 336.260, 196.180],
  ["met4", 336.260, 236.980],
  ["met4", 336.260, 277.780],
  ["met4", 336.260, 318.580],
  ["met4", 336.260, 32.980],
  ["met4", 336.260, 359.380],
  ["met4", 336.260, 400.180],
  ["met4", 336.260, 440.980],
  ["met4", 336.260, 73.780],
  ["met4", 363.860, 114.580],
  ["met4", 363.860, 155.380],
  ["met4", 363.860, 196.180],
  ["met4", 363.860, 236.980],
  ["met4", 363.860, 277.780],
  ["met4", 363.860, 318.580],
  ["met4", 363.860, 32.980],
  ["met4", 363.860, 359.380],
  ["met4", 363.860, 400.180],
  ["met4", 363.860, 440.980],
  ["met4", 363.860, 73.780],
  ["met4", 391.460, 114.580],
  ["met4", 391.460, 155.380],
  ["met4", 391.460, 196.180],
  ["met4", 391.460, 236.980],
  ["met4", 391.460, 277.780],
  ["met4", 391.460, 318.580],
  ["met4", 391.460, 32.980],
  ["met4", 391.460, 359.380],
  ["met4", 391.460, 400.180],
  ["met4", 391.460, 440.980],
  ["met4", 391.460, 73.780],
  ["met4", 419.060, 114.580],
  ["met4", 419.060, 155.380],
  ["met4", 419.060, 196.180],
  ["met4", 419.060, 236.980],
  ["met4", 419.060, 277.780],
  ["met4", 419.060, 318.580],
  ["met4", 419.060, 32.980],
  ["met4", 419.060, 359.380],
  ["met4", 419.060, 400.180],
  ["met4", 419.060, 440.980],
  ["met4", 419.060, 73.780],
  ["met4", 446.660, 114.580],
  ["met4", 446.660, 155.380],
  ["met4", 446.660, 196.180],
  ["met4", 446.660, 236.980],
  ["met4", 446.660, 277.780],
  ["met4", 446.660, 318.580],
  ["met4", 446.660, 32.980],
  ["met4", 446.660, 359.380],
  ["met4", 446.660, 400.180],
  ["met4", 446.660, 440.980],
  ["met4", 446.660, 73.780],
  ["met4", 474.260, 114.580],
  ["met4", 474.260, 155.380],
  ["met4", 474.260, 196.180],
  ["met4", 474.260, 236.980],
  ["met4", 474.260, 277.780],
  ["met4", 474.260, 318.580],
  ["met4", 474.260, 32.980],
  ["met4", 474.260, 359.380],
  ["met4", 474.260, 400.180],
  ["met4", 474.260, 440.980],
  ["met4", 474.260, 73.780],
  ["met4", 501.860, 114.580],
  ["met4", 501.860, 155.380],
  ["met4", 501.860, 196.180],
  ["met4", 501.860, 236.980],
  ["met4", 501.860, 277.780],
  ["met4", 501.860, 318.580],
  ["met4", 501.860, 32.980],
  ["met4", 501.860, 359.380],
  ["met4", 501.860, 400.180],
  ["met4", 501.860, 440.980],
  ["met4", 501.860, 73.780],
  ["met4", 529.460, 114.580],
  ["met4", 529.460, 155.380],
  ["met4", 529.460, 196.180],
  ["met4", 529.460, 236.980],
  ["met4", 529.460, 277.780],
  ["met4", 529.460, 318.580],
  ["met4", 529.460, 32.980],
  ["met4", 529.460, 359.380],
  ["met4", 529.460, 400.180],
  ["met4", 529.460, 440.980],
  ["met4", 529.460, 73.780],
  ["met4", 60.260, 114.580],
  ["met4", 60.260, 155.380],
  ["met4", 60.260, 196.180],
  ["met4", 60.260, 236.980],
  ["met4", 60.260, 277.780],
  ["met4", 60.260, 318.580],
  ["met4", 60.260, 32.980],
  ["met4", 60.260, 359.380],
  ["met4", 60.260, 400.180],
  ["met4", 60.260, 440.980],
  ["met4", 60.260, 73.780],
  ["met4", 87.860, 114.580],
  ["met4", 87.860, 155.380],
  ["met4", 87.860, 196.180],
  ["met4", 87.860, 236.980],
  ["met4", 87.860, 277.780],
  ["met4", 87.860, 318.580],
  ["met4", 87.860, 32.980],
  ["met4", 87.860, 359.380],
  ["met4", 87.860, 400.180],
  ["met4", 87.860, 440.980],
  ["met4", 87.860, 73.780],
]
sources.VSS = [
  ["met4", 101.660, 12.580],
  ["met4", 101.660, 134.980],
  ["met4", 101.660, 175.780],
  ["met4", 101.660, 216.580],
  ["met4", 101.660, 257.380],
  ["met4", 101.660, 298.180],
  ["met4", 101.660, 338.980],
  ["met4", 101.660, 379.780],
  ["met4", 101.660, 420.580],
  ["met4", 101.660, 461.380],
  ["met4", 101.660, 53.380],
  ["met4", 101.660, 94.180],
  ["met4", 129.260, 12.580],
  ["met4", 129.260, 134.980],
  ["met4", 129.260, 175.780],
  ["met4", 129.260, 216.580],
  ["met4", 129.260, 257.380],
  ["met4", 129.260, 298.180],
  ["met4", 129.260, 338.980],
  ["met4", 129.260, 379.780],
  ["met4", 129.260, 420.580],
  ["met4", 129.260, 461.380],
  ["met4", 129.260, 53.380],
  ["met4", 129.260, 94.180],
  ["met4", 156.860, 12.580],
  ["met4", 156.860, 134.980],
  ["met4", 156.860, 175.780],
  ["met4", 156.860, 216.580],
  ["met4", 156.860, 257.380],
  ["met4", 156.860, 298.180],
  ["met4", 156.860, 338.980],
  ["met4", 156.860, 379.780],
  ["met4", 156.860, 420.580],
  ["met4", 156.860, 461.380],
  ["met4", 156.860, 53.380],
  ["met4", 156.860, 94.180],
  ["met4", 18.860, 12.580],
  ["met4", 18.860, 134.980],
  ["met4", 18.860, 175.780],
  ["met4", 18.860, 216.580],
  ["met4", 18.860, 257.380],
  ["met4", 18.860, 298.180],
  ["met4", 18.860, 338.980],
  ["met4", 18.860, 379.780],
  ["met4", 18.860, 420.580],
  ["met4", 18.860, 461.380],
  ["met4", 18.860, 53.380],
  ["met4", 18.860, 94.180],
  ["met4", 184.460, 12.580],
  ["met4", 184.460, 134.980],
  ["met4", 184.460, 175.780],
  ["met4", 184.460, 216.580],
  ["met4", 184.460, 257.380],
  ["met4", 184.460, 298.180],
  ["met4", 184.460, 338.980],
  ["met4", 184.460, 379.780],
  ["met4", 184.460, 420.580],
  ["met4", 184.460, 461.380],
  ["met4", 184.460, 53.380],
  ["met4", 184.460, 94.180],
  ["met4", 212.060, 12.580],
  ["met4", 212.060, 134.980],
  ["met4", 212.060, 175.780],
  ["met4", 212.060, 216.580],
  ["met4", 212.060, 257.380],
  ["met4", 212.060, 298.180],
  ["met4", 212.060, 338.980],
  ["met4", 212.060, 379.780],
  ["met4", 212.060, 420.580],
  ["met4", 212.060, 461.380],
  ["met4", 212.060, 53.380],
  ["met4", 212.060, 94.180],
  ["met4", 239.660, 12.580],
  ["met4", 239.660, 134.980],
  ["met4", 239.660, 175.780],
  ["met4", 239.660, 216.580],
  ["met4", 239.660, 257.380],
  ["met4", 239.660, 298.180],
  ["met4", 239.660, 338.980],
  ["met4", 239.660, 379.780],
  ["met4", 239.660, 420.580],
  ["met4", 239.660, 461.380],
  ["met4", 239.660, 53.380],
  ["met4", 239.660, 94.180],
  ["met4", 267.260, 12.580],
  ["met4", 267.260, 134.980],
  ["met4", 267.260, 175.780],
  ["met4", 267.260, 216.580],
  ["met4", 267.260, 257.380],
  ["met4", 267.260, 298.180],
  ["met4", 267.260, 338.980],
  ["met4", 267.260, 379.780],
  ["met4", 267.260, 420.580],
  ["met4", 267.260, 461.380],
  ["met4", 267.260, 53.380],
  ["met4", 267.260, 94.180],
  ["met4", 294.860, 12.580],
  ["met4", 294.860, 134.980],
  ["met4", 294.860, 175.780],
  ["met4", 294.860, 216.580],
  ["met4", 294.860, 257.380],
  ["met4", 294.860, 298.180],
  ["met4", 294.860, 338.980],
  ["met4", 294.860, 379.780],
  ["met4", 294.860, 420.580],
  ["met4", 294.860, 461.380],
  ["met4", 294.860, 53.380],
  ["met4", 294.860, 94.180],
  ["met4", 322.460, 12.580],
  ["met4", 322.460, 134.980],
  ["met4", 322.460, 175.780],
  ["met4", 322.460, 216.580],
  ["met4", 322.460, 257.380],
  ["met4", 322.460, 298.180],
  ["met4", 322.460, 338.980],
  ["met4", 322.460, 379.780],
  ["met4", 322.460, 420.580],
  ["met4", 322.460, 461.380],
  ["met4", 322.460, 53.380],
  ["met4", 322.460, 94.180],
  ["met4", 350.060, 12.580],
  ["met4", 350.060, 134.980],
  ["met4", 350.060, 175.780],
  ["met4", 350.060, 216.580],
  ["met4", 350.060, 257.380],
  ["met4", 350.060, 298.180],
  ["met4", 350.060, 338.980],
  ["met4", 350.060, 379.780],
  ["met4", 350.060, 420.580],
  ["met4", 350.060, 461.380],
  ["met4", 350.060, 53.380],
  ["met4", 350.060, 94.180],
  ["met4", 377.660, 12.580],
  ["met4", 377.660, 134.980],
  ["met4", 377.660, 175.780],
  ["met4", 377.660, 216.580],
  ["met4", 377.660, 257.380],
  ["met4", 377.660, 298.180],
  ["met4", 377.660, 338.980],
  ["met4", 377.660, 379.780],
  ["met4", 377.660, 420.580],
  ["met4", 377.660, 461.380],
  ["met4", 377.660, 53.380],
  ["met4", 377.660, 94.180],
  ["met4", 405.260, 12.580],
  ["met4", 405.260, 134.980],
  ["met4", 405.260, 175.780],
  ["met4", 405.260, 216.580],
  ["met4", 405.260, 257.380],
  ["met4", 405.260, 298.180],
  ["met4", 405.260, 338.980],
  ["met4", 405.260, 379.780],
  ["met4", 405.260, 420.580],
  ["met4", 405.260, 461.380],
  ["met4", 405.260, 53.380],
  ["met4", 405.260, 94.180],
  ["met4", 432.860, 12.580],
  ["met4", 432.860, 134.980],
  ["met4", 432.860, 175.780],
  ["met4", 432.860, 216.580],
  ["met4", 432.860, 257.380],
  ["met4", 432.860, 298.180],
  ["met4", 432.860, 338.980],
  ["met4", 432.860, 379.780],
  ["met4", 432.860, 420.580],
  ["met4", 432.860, 461.380],
  ["met4", 432.860, 53.380],
  ["met4", 432.860, 94.180],
  ["met4", 46.460, 12.580],
  ["met4", 46.460, 134.980],
  ["met4", 46.460, 175.780],
  ["met4", 46.460, 216.580],
  ["met4", 46.460, 257.380],
  ["met4", 46.460, 298.180],
  ["met4", 46.460, 338.980],
  ["met4", 46.460, 379.780],
  ["met4", 46.460, 420.580],
  ["met4", 46.460, 461.380],
  ["met4", 46.460, 53.380],
  ["met4", 46.460, 94.180],
  ["met4", 460.460, 12.580],
  ["met4", 460.460, 134.980],
  ["met4", 460.460, 175.780],
  ["met4", 460.460, 216.580],
  ["met4", 460.460, 257.380],
  ["met4", 460.460, 298.180],
  ["met4", 460.460, 338.980],
  ["met4", 460.460, 379.780],
  ["met4", 460.460, 420.580],
  ["met4", 460.460, 461.380],
  ["met4", 460.460, 53.380],
  ["met4", 460.460, 94.180],
  ["met4", 488.060, 12.580],
  ["met4", 488.060, 134.980],
  ["met4", 488.060, 175.780],
  ["met4", 488.060, 216.580],
  ["met4", 488.060, 257.380],
  ["met4", 488.060, 298.180],
  ["met4", 488.060, 338.980],
  ["met4", 488.060, 379.780],
  ["met4", 488.060, 420.580],
  ["met4", 488.060, 461.380],
  ["met4", 488.060, 53.380],
  ["met4", 488.060, 94.180],
  ["met4", 515.660, 12.580],
  ["met4", 515.660, 134.980],
  ["met4", 515.660, 175.780],
  ["met4", 515.660, 216.580],
  ["met4", 515.660, 257.380],
  ["met4", 515.660, 298.180],
  ["met4", 515.660, 338.980],
  ["met4", 515.660, 379.780],
  ["met4", 515.660, 420.580],
  ["met4", 515.660, 461.380],
  ["met4", 515.660, 53.380],
  ["met4", 515.660, 94.180],
  ["met4", 74.060, 12.580],
  ["met4", 74.060, 134.980],
  ["met4", 74.060, 175.780],
  ["met4", 74.060, 216.580],
  ["met4", 74.060, 257.380],
  ["met4", 74.060, 298.180],
  ["met4", 74.060, 338.980],
  ["met4", 74.060, 379.780],
  ["met4", 74.060, 420.580],
  ["met4", 74.060, 461.380],
  ["met4", 74.060, 53.380],
  ["met4", 74.060, 94.180],
]

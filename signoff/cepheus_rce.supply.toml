# SoC supply points on the M6 straps, written by the floorplan stage and copied by make supply-points
[power]
sources.VDD = [
  ["M6", 11.587, 1.977],
  ["M6", 11.587, 7.377],
  ["M6", 11.587, 12.777],
  ["M6", 11.587, 18.177],
  ["M6", 11.587, 23.577],
  ["M6", 11.587, 28.977],
  ["M6", 11.587, 34.377],
  ["M6", 11.587, 39.777],
  ["M6", 11.587, 45.177],
  ["M6", 11.587, 50.577],
  ["M6", 11.587, 55.977],
  ["M6", 11.587, 61.377],
  ["M6", 11.587, 66.777],
  ["M6", 11.587, 72.177],
  ["M6", 11.587, 77.577],
  ["M6", 11.587, 82.977],
  ["M6", 11.587, 88.377],
  ["M6", 32.600, 1.977],
  ["M6", 32.600, 7.377],
  ["M6", 32.600, 12.777],
  ["M6", 32.600, 18.177],
  ["M6", 32.600, 23.577],
  ["M6", 32.600, 28.977],
  ["M6", 32.600, 34.377],
  ["M6", 32.600, 39.777],
  ["M6", 32.600, 45.177],
  ["M6", 32.600, 50.577],
  ["M6", 32.600, 55.977],
  ["M6", 32.600, 61.377],
  ["M6", 32.600, 66.777],
  ["M6", 32.600, 72.177],
  ["M6", 32.600, 77.577],
  ["M6", 32.600, 82.977],
  ["M6", 32.600, 88.377],
  ["M6", 53.613, 1.977],
  ["M6", 53.613, 7.377],
  ["M6", 53.613, 12.777],
  ["M6", 53.613, 18.177],
  ["M6", 53.613, 23.577],
  ["M6", 53.613, 28.977],
  ["M6", 53.613, 34.377],
  ["M6", 53.613, 39.777],
  ["M6", 53.613, 45.177],
  ["M6", 53.613, 50.577],
  ["M6", 53.613, 55.977],
  ["M6", 53.613, 61.377],
  ["M6", 53.613, 66.777],
  ["M6", 53.613, 72.177],
  ["M6", 53.613, 77.577],
  ["M6", 53.613, 82.977],
  ["M6", 53.613, 88.377],
  ["M6", 74.627, 1.977],
  ["M6", 74.627, 7.377],
  ["M6", 74.627, 12.777],
  ["M6", 74.627, 18.177],
  ["M6", 74.627, 23.577],
  ["M6", 74.627, 28.977],
  ["M6", 74.627, 34.377],
  ["M6", 74.627, 39.777],
  ["M6", 74.627, 45.177],
  ["M6", 74.627, 50.577],
  ["M6", 74.627, 55.977],
  ["M6", 74.627, 61.377],
  ["M6", 74.627, 66.777],
  ["M6", 74.627, 72.177],
  ["M6", 74.627, 77.577],
  ["M6", 74.627, 82.977],
  ["M6", 74.627, 88.377],
  ["M6", 95.640, 1.977],
  ["M6", 95.640, 7.377],
  ["M6", 95.640, 12.777],
  ["M6", 95.640, 18.177],
  ["M6", 95.640, 23.577],
  ["M6", 95.640, 28.977],
  ["M6", 95.640, 34.377],
  ["M6", 95.640, 39.777],
  ["M6", 95.640, 45.177],
  ["M6", 95.640, 50.577],
  ["M6", 95.640, 55.977],
  ["M6", 95.640, 61.377],
  ["M6", 95.640, 66.777],
  ["M6", 95.640, 72.177],
  ["M6", 95.640, 77.577],
  ["M6", 95.640, 82.977],
  ["M6", 95.640, 88.377],
  ["M6", 116.654, 1.977],
  ["M6", 116.654, 7.377],
  ["M6", 116.654, 12.777],
  ["M6", 116.654, 18.177],
  ["M6", 116.654, 23.577],
  ["M6", 116.654, 28.977],
  ["M6", 116.654, 34.377],
  ["M6", 116.654, 39.777],
  ["M6", 116.654, 45.177],
  ["M6", 116.654, 50.577],
  ["M6", 116.654, 55.977],
  ["M6", 116.654, 61.377],
  ["M6", 116.654, 66.777],
  ["M6", 116.654, 72.177],
  ["M6", 116.654, 77.577],
  ["M6", 116.654, 82.977],
  ["M6", 116.654, 88.377],
  ["M6", 137.667, 1.977],
  ["M6", 137.667, 7.377],
  ["M6", 137.667, 12.777],
  ["M6", 137.667, 18.177],
  ["M6", 137.667, 23.577],
  ["M6", 137.667, 28.977],
  ["M6", 137.667, 34.377],
  ["M6", 137.667, 39.777],
  ["M6", 137.667, 45.177],
  ["M6", 137.667, 50.577],
  ["M6", 137.667, 55.977],
  ["M6", 137.667, 61.377],
  ["M6", 137.667, 66.777],
  ["M6", 137.667, 72.177],
  ["M6", 137.667, 77.577],
  ["M6", 137.667, 82.977],
  ["M6", 137.667, 88.377],
  ["M6", 158.680, 1.977],
  ["M6", 158.680, 7.377],
  ["M6", 158.680, 12.777],
  ["M6", 158.680, 18.177],
  ["M6", 158.680, 23.577],
  ["M6", 158.680, 28.977],
  ["M6", 158.680, 34.377],
  ["M6", 158.680, 39.777],
  ["M6", 158.680, 45.177],
  ["M6", 158.680, 50.577],
  ["M6", 158.680, 55.977],
  ["M6", 158.680, 61.377],
  ["M6", 158.680, 66.777],
  ["M6", 158.680, 72.177],
  ["M6", 158.680, 77.577],
  ["M6", 158.680, 82.977],
  ["M6", 158.680, 88.377],
  ["M6", 179.694, 1.977],
  ["M6", 179.694, 7.377],
  ["M6", 179.694, 12.777],
  ["M6", 179.694, 18.177],
  ["M6", 179.694, 23.577],
  ["M6", 179.694, 28.977],
  ["M6", 179.694, 34.377],
  ["M6", 179.694, 39.777],
  ["M6", 179.694, 45.177],
  ["M6", 179.694, 50.577],
  ["M6", 179.694, 55.977],
  ["M6", 179.694, 61.377],
  ["M6", 179.694, 66.777],
  ["M6", 179.694, 72.177],
  ["M6", 179.694, 77.577],
  ["M6", 179.694, 82.977],
  ["M6", 179.694, 88.377],
  ["M6", 200.707, 1.977],
  ["M6", 200.707, 7.377],
  ["M6", 200.707, 12.777],
  ["M6", 200.707, 18.177],
  ["M6", 200.707, 23.577],
  ["M6", 200.707, 28.977],
  ["M6", 200.707, 34.377],
  ["M6", 200.707, 39.777],
  ["M6", 200.707, 45.177],
  ["M6", 200.707, 50.577],
  ["M6", 200.707, 55.977],
  ["M6", 200.707, 61.377],
  ["M6", 200.707, 66.777],
  ["M6", 200.707, 72.177],
  ["M6", 200.707, 77.577],
  ["M6", 200.707, 82.977],
  ["M6", 200.707, 88.377],
  ["M6", 221.720, 1.977],
  ["M6", 221.720, 7.377],
  ["M6", 221.720, 12.777],
  ["M6", 221.720, 18.177],
  ["M6", 221.720, 23.577],
  ["M6", 221.720, 28.977],
  ["M6", 221.720, 34.377],
  ["M6", 221.720, 39.777],
  ["M6", 221.720, 45.177],
  ["M6", 221.720, 50.577],
  ["M6", 221.720, 55.977],
  ["M6", 221.720, 61.377],
  ["M6", 221.720, 66.777],
  ["M6", 221.720, 72.177],
  ["M6", 221.720, 77.577],
  ["M6", 221.720, 82.977],
  ["M6", 221.720, 88.377],
  ["M6", 242.734, 1.977],
  ["M6", 242.734, 7.377],
  ["M6", 242.734, 12.777],
  ["M6", 242.734, 18.177],
  ["M6", 242.734, 23.577],
  ["M6", 242.734, 28.977],
  ["M6", 242.734, 34.377],
  ["M6", 242.734, 39.777],
  ["M6", 242.734, 45.177],
  ["M6", 242.734, 50.577],
  ["M6", 242.734, 55.977],
  ["M6", 242.734, 61.377],
  ["M6", 242.734, 66.777],
  ["M6", 242.734, 72.177],
  ["M6", 242.734, 77.577],
  ["M6", 242.734, 82.977],
  ["M6", 242.734, 88.377],
  ["M6", 263.747, 1.977],
  ["M6", 263.747, 7.377],
  ["M6", 263.747, 12.777],
  ["M6", 263.747, 18.177],
  ["M6", 263.747, 23.577],
  ["M6", 263.747, 28.977],
  ["M6", 263.747, 34.377],
  ["M6", 263.747, 39.777],
  ["M6", 263.747, 45.177],
  ["M6", 263.747, 50.577],
  ["M6", 263.747, 55.977],
  ["M6", 263.747, 61.377],
  ["M6", 263.747, 66.777],
  ["M6", 263.747, 72.177],
  ["M6", 263.747, 77.577],
  ["M6", 263.747, 82.977],
  ["M6", 263.747, 88.377],
  ["M6", 284.760, 1.977],
  ["M6", 284.760, 7.377],
  ["M6", 284.760, 12.777],
  ["M6", 284.760, 18.177],
  ["M6", 284.760, 23.577],
  ["M6", 284.760, 28.977],
  ["M6", 284.760, 34.377],
  ["M6", 284.760, 39.777],
  ["M6", 284.760, 45.177],
  ["M6", 284.760, 50.577],
  ["M6", 284.760, 55.977],
  ["M6", 284.760, 61.377],
  ["M6", 284.760, 66.777],
  ["M6", 284.760, 72.177],
  ["M6", 284.760, 77.577],
  ["M6", 284.760, 82.977],
  ["M6", 284.760, 88.377],
  ["M6", 305.774, 1.977],
  ["M6", 305.774, 7.377],
  ["M6", 305.774, 12.777],
  ["M6", 305.774, 18.177],
  ["M6", 305.774, 23.577],
  ["M6", 305.774, 28.977],
  ["M6", 305.774, 34.377],
  ["M6", 305.774, 39.777],
  ["M6", 305.774, 45.177],
  ["M6", 305.774, 50.577],
  ["M6", 305.774, 55.977],
  ["M6", 305.774, 61.377],
  ["M6", 305.774, 66.777],
  ["M6", 305.774, 72.177],
  ["M6", 305.774, 77.577],
  ["M6", 305.774, 82.977],
  ["M6", 305.774, 88.377],
  ["M6", 326.787, 1.977],
  ["M6", 326.787, 7.377],
  ["M6", 326.787, 12.777],
  ["M6", 326.787, 18.177],
  ["M6", 326.787, 23.577],
  ["M6", 326.787, 28.977],
  ["M6", 326.787, 34.377],
  ["M6", 326.787, 39.777],
  ["M6", 326.787, 45.177],
  ["M6", 326.787, 50.577],
  ["M6", 326.787, 55.977],
  ["M6", 326.787, 61.377],
  ["M6", 326.787, 66.777],
  ["M6", 326.787, 72.177],
  ["M6", 326.787, 77.577],
  ["M6", 326.787, 82.977],
  ["M6", 326.787, 88.377],
  ["M6", 347.801, 1.977],
  ["M6", 347.801, 7.377],
  ["M6", 347.801, 12.777],
  ["M6", 347.801, 18.177],
  ["M6", 347.801, 23.577],
  ["M6", 347.801, 28.977],
  ["M6", 347.801, 34.377],
  ["M6", 347.801, 39.777],
  ["M6", 347.801, 45.177],
  ["M6", 347.801, 50.577],
  ["M6", 347.801, 55.977],
  ["M6", 347.801, 61.377],
  ["M6", 347.801, 66.777],
  ["M6", 347.801, 72.177],
  ["M6", 347.801, 77.577],
  ["M6", 347.801, 82.977],
  ["M6", 347.801, 88.377],
  ["M6", 368.814, 1.977],
  ["M6", 368.814, 7.377],
  ["M6", 368.814, 12.777],
  ["M6", 368.814, 18.177],
  ["M6", 368.814, 23.577],
  ["M6", 368.814, 28.977],
  ["M6", 368.814, 34.377],
  ["M6", 368.814, 39.777],
  ["M6", 368.814, 45.177],
  ["M6", 368.814, 50.577],
  ["M6", 368.814, 55.977],
  ["M6", 368.814, 61.377],
  ["M6", 368.814, 66.777],
  ["M6", 368.814, 72.177],
  ["M6", 368.814, 77.577],
  ["M6", 368.814, 82.977],
  ["M6", 368.814, 88.377],
  ["M6", 389.827, 1.977],
  ["M6", 389.827, 7.377],
  ["M6", 389.827, 12.777],
  ["M6", 389.827, 18.177],
  ["M6", 389.827, 23.577],
  ["M6", 389.827, 28.977],
  ["M6", 389.827, 34.377],
  ["M6", 389.827, 39.777],
  ["M6", 389.827, 45.177],
  ["M6", 389.827, 50.577],
  ["M6", 389.827, 55.977],
  ["M6", 389.827, 61.377],
  ["M6", 389.827, 66.777],
  ["M6", 389.827, 72.177],
  ["M6", 389.827, 77.577],
  ["M6", 389.827, 82.977],
  ["M6", 389.827, 88.377],
  ["M6", 410.841, 1.977],
  ["M6", 410.841, 7.377],
  ["M6", 410.841, 12.777],
  ["M6", 410.841, 18.177],
  ["M6", 410.841, 23.577],
  ["M6", 410.841, 28.977],
  ["M6", 410.841, 34.377],
  ["M6", 410.841, 39.777],
  ["M6", 410.841, 45.177],
  ["M6", 410.841, 50.577],
  ["M6", 410.841, 55.977],
  ["M6", 410.841, 61.377],
  ["M6", 410.841, 66.777],
  ["M6", 410.841, 72.177],
  ["M6", 410.841, 77.577],
  ["M6", 410.841, 82.977],
  ["M6", 410.841, 88.377],
  ["M6", 431.854, 1.977],
  ["M6", 431.854, 7.377],
  ["M6", 431.854, 12.777],
  ["M6", 431.854, 18.177],
  ["M6", 431.854, 23.577],
  ["M6", 431.854, 28.977],
  ["M6", 431.854, 34.377],
  ["M6", 431.854, 39.777],
  ["M6", 431.854, 45.177],
  ["M6", 431.854, 50.577],
  ["M6", 431.854, 55.977],
  ["M6", 431.854, 61.377],
  ["M6", 431.854, 66.777],
  ["M6", 431.854, 72.177],
  ["M6", 431.854, 77.577],
  ["M6", 431.854, 82.977],
  ["M6", 431.854, 88.377],
  ["M6", 452.867, 1.977],
  ["M6", 452.867, 7.377],
  ["M6", 452.867, 12.777],
  ["M6", 452.867, 18.177],
  ["M6", 452.867, 23.577],
  ["M6", 452.867, 28.977],
  ["M6", 452.867, 34.377],
  ["M6", 452.867, 39.777],
  ["M6", 452.867, 45.177],
  ["M6", 452.867, 50.577],
  ["M6", 452.867, 55.977],
  ["M6", 452.867, 61.377],
  ["M6", 452.867, 66.777],
  ["M6", 452.867, 72.177],
  ["M6", 452.867, 77.577],
  ["M6", 452.867, 82.977],
  ["M6", 452.867, 88.377],
]
sources.VSS = [
  ["M6", 11.587, 1.593],
  ["M6", 11.587, 6.993],
  ["M6", 11.587, 12.393],
  ["M6", 11.587, 17.793],
  ["M6", 11.587, 23.193],
  ["M6", 11.587, 28.593],
  ["M6", 11.587, 33.993],
  ["M6", 11.587, 39.393],
  ["M6", 11.587, 44.793],
  ["M6", 11.587, 50.193],
  ["M6", 11.587, 55.593],
  ["M6", 11.587, 60.993],
  ["M6", 11.587, 66.393],
  ["M6", 11.587, 71.793],
  ["M6", 11.587, 77.193],
  ["M6", 11.587, 82.593],
  ["M6", 11.587, 87.993],
  ["M6", 11.587, 93.393],
  ["M6", 32.600, 1.593],
  ["M6", 32.600, 6.993],
  ["M6", 32.600, 12.393],
  ["M6", 32.600, 17.793],
  ["M6", 32.600, 23.193],
  ["M6", 32.600, 28.593],
  ["M6", 32.600, 33.993],
  ["M6", 32.600, 39.393],
  ["M6", 32.600, 44.793],
  ["M6", 32.600, 50.193],
  ["M6", 32.600, 55.593],
  ["M6", 32.600, 60.993],
  ["M6", 32.600, 66.393],
  ["M6", 32.600, 71.793],
  ["M6", 32.600, 77.193],
  ["M6", 32.600, 82.593],
  ["M6", 32.600, 87.993],
  ["M6", 32.600, 93.393],
  ["M6", 53.613, 1.593],
  ["M6", 53.613, 6.993],
  ["M6", 53.613, 12.393],
  ["M6", 53.613, 17.793],
  ["M6", 53.613, 23.193],
  ["M6", 53.613, 28.593],
  ["M6", 53.613, 33.993],
  ["M6", 53.613, 39.393],
  ["M6", 53.613, 44.793],
  ["M6", 53.613, 50.193],
  ["M6", 53.613, 55.593],
  ["M6", 53.613, 60.993],
  ["M6", 53.613, 66.393],
  ["M6", 53.613, 71.793],
  ["M6", 53.613, 77.193],
  ["M6", 53.613, 82.593],
  ["M6", 53.613, 87.993],
  ["M6", 53.613, 93.393],
  ["M6", 74.627, 1.593],
  ["M6", 74.627, 6.993],
  ["M6", 74.627, 12.393],
  ["M6", 74.627, 17.793],
  ["M6", 74.627, 23.193],
  ["M6", 74.627, 28.593],
  ["M6", 74.627, 33.993],
  ["M6", 74.627, 39.393],
  ["M6", 74.627, 44.793],
  ["M6", 74.627, 50.193],
  ["M6", 74.627, 55.593],
  ["M6", 74.627, 60.993],
  ["M6", 74.627, 66.393],
  ["M6", 74.627, 71.793],
  ["M6", 74.627, 77.193],
  ["M6", 74.627, 82.593],
  ["M6", 74.627, 87.993],
  ["M6", 74.627, 93.393],
  ["M6", 95.640, 1.593],
  ["M6", 95.640, 6.993],
  ["M6", 95.640, 12.393],
  ["M6", 95.640, 17.793],
  ["M6", 95.640, 23.193],
  ["M6", 95.640, 28.593],
  ["M6", 95.640, 33.993],
  ["M6", 95.640, 39.393],
  ["M6", 95.640, 44.793],
  ["M6", 95.640, 50.193],
  ["M6", 95.640, 55.593],
  ["M6", 95.640, 60.993],
  ["M6", 95.640, 66.393],
  ["M6", 95.640, 71.793],
  ["M6", 95.640, 77.193],
  ["M6", 95.640, 82.593],
  ["M6", 95.640, 87.993],
  ["M6", 95.640, 93.393],
  ["M6", 116.654, 1.593],
  ["M6", 116.654, 6.993],
  ["M6", 116.654, 12.393],
  ["M6", 116.654, 17.793],
  ["M6", 116.654, 23.193],
  ["M6", 116.654, 28.593],
  ["M6", 116.654, 33.993],
  ["M6", 116.654, 39.393],
  ["M6", 116.654, 44.793],
  ["M6", 116.654, 50.193],
  ["M6", 116.654, 55.593],
  ["M6", 116.654, 60.993],
  ["M6", 116.654, 66.393],
  ["M6", 116.654, 71.793],
  ["M6", 116.654, 77.193],
  ["M6", 116.654, 82.593],
  ["M6", 116.654, 87.993],
  ["M6", 116.654, 93.393],
  ["M6", 137.667, 1.593],
  ["M6", 137.667, 6.993],
  ["M6", 137.667, 12.393],
  ["M6", 137.667, 17.793],
  ["M6", 137.667, 23.193],
  ["M6", 137.667, 28.593],
  ["M6", 137.667, 33.993],
  ["M6", 137.667, 39.393],
  ["M6", 137.667, 44.793],
  ["M6", 137.667, 50.193],
  ["M6", 137.667, 55.593],
  ["M6", 137.667, 60.993],
  ["M6", 137.667, 66.393],
  ["M6", 137.667, 71.793],
  ["M6", 137.667, 77.193],
  ["M6", 137.667, 82.593],
  ["M6", 137.667, 87.993],
  ["M6", 137.667, 93.393],
  ["M6", 158.680, 1.593],
  ["M6", 158.680, 6.993],
  ["M6", 158.680, 12.393],
  ["M6", 158.680, 17.793],
  ["M6", 158.680, 23.193],
  ["M6", 158.680, 28.593],
  ["M6", 158.680, 33.993],
  ["M6", 158.680, 39.393],
  ["M6", 158.680, 44.793],
  ["M6", 158.680, 50.193],
  ["M6", 158.680, 55.593],
  ["M6", 158.680, 60.993],
  ["M6", 158.680, 66.393],
  ["M6", 158.680, 71.793],
  ["M6", 158.680, 77.193],
  ["M6", 158.680, 82.593],
  ["M6", 158.680, 87.993],
  ["M6", 158.680, 93.393],
  ["M6", 179.694, 1.593],
  ["M6", 179.694, 6.993],
  ["M6", 179.694, 12.393],
  ["M6", 179.694, 17.793],
  ["M6", 179.694, 23.193],
  ["M6", 179.694, 28.593],
  ["M6", 179.694, 33.993],
  ["M6", 179.694, 39.393],
  ["M6", 179.694, 44.793],
  ["M6", 179.694, 50.193],
  ["M6", 179.694, 55.593],
  ["M6", 179.694, 60.993],
  ["M6", 179.694, 66.393],
  ["M6", 179.694, 71.793],
  ["M6", 179.694, 77.193],
  ["M6", 179.694, 82.593],
  ["M6", 179.694, 87.993],
  ["M6", 179.694, 93.393],
  ["M6", 200.707, 1.593],
  ["M6", 200.707, 6.993],
  ["M6", 200.707, 12.393],
  ["M6", 200.707, 17.793],
  ["M6", 200.707, 23.193],
  ["M6", 200.707, 28.593],
  ["M6", 200.707, 33.993],
  ["M6", 200.707, 39.393],
  ["M6", 200.707, 44.793],
  ["M6", 200.707, 50.193],
  ["M6", 200.707, 55.593],
  ["M6", 200.707, 60.993],
  ["M6", 200.707, 66.393],
  ["M6", 200.707, 71.793],
  ["M6", 200.707, 77.193],
  ["M6", 200.707, 82.593],
  ["M6", 200.707, 87.993],
  ["M6", 200.707, 93.393],
  ["M6", 221.720, 1.593],
  ["M6", 221.720, 6.993],
  ["M6", 221.720, 12.393],
  ["M6", 221.720, 17.793],
  ["M6", 221.720, 23.193],
  ["M6", 221.720, 28.593],
  ["M6", 221.720, 33.993],
  ["M6", 221.720, 39.393],
  ["M6", 221.720, 44.793],
  ["M6", 221.720, 50.193],
  ["M6", 221.720, 55.593],
  ["M6", 221.720, 60.993],
  ["M6", 221.720, 66.393],
  ["M6", 221.720, 71.793],
  ["M6", 221.720, 77.193],
  ["M6", 221.720, 82.593],
  ["M6", 221.720, 87.993],
  ["M6", 221.720, 93.393],
  ["M6", 242.734, 1.593],
  ["M6", 242.734, 6.993],
  ["M6", 242.734, 12.393],
  ["M6", 242.734, 17.793],
  ["M6", 242.734, 23.193],
  ["M6", 242.734, 28.593],
  ["M6", 242.734, 33.993],
  ["M6", 242.734, 39.393],
  ["M6", 242.734, 44.793],
  ["M6", 242.734, 50.193],
  ["M6", 242.734, 55.593],
  ["M6", 242.734, 60.993],
  ["M6", 242.734, 66.393],
  ["M6", 242.734, 71.793],
  ["M6", 242.734, 77.193],
  ["M6", 242.734, 82.593],
  ["M6", 242.734, 87.993],
  ["M6", 242.734, 93.393],
  ["M6", 263.747, 1.593],
  ["M6", 263.747, 6.993],
  ["M6", 263.747, 12.393],
  ["M6", 263.747, 17.793],
  ["M6", 263.747, 23.193],
  ["M6", 263.747, 28.593],
  ["M6", 263.747, 33.993],
  ["M6", 263.747, 39.393],
  ["M6", 263.747, 44.793],
  ["M6", 263.747, 50.193],
  ["M6", 263.747, 55.593],
  ["M6", 263.747, 60.993],
  ["M6", 263.747, 66.393],
  ["M6", 263.747, 71.793],
  ["M6", 263.747, 77.193],
  ["M6", 263.747, 82.593],
  ["M6", 263.747, 87.993],
  ["M6", 263.747, 93.393],
  ["M6", 284.760, 1.593],
  ["M6", 284.760, 6.993],
  ["M6", 284.760, 12.393],
  ["M6", 284.760, 17.793],
  ["M6", 284.760, 23.193],
  ["M6", 284.760, 28.593],
  ["M6", 284.760, 33.993],
  ["M6", 284.760, 39.393],
  ["M6", 284.760, 44.793],
  ["M6", 284.760, 50.193],
  ["M6", 284.760, 55.593],
  ["M6", 284.760, 60.993],
  ["M6", 284.760, 66.393],
  ["M6", 284.760, 71.793],
  ["M6", 284.760, 77.193],
  ["M6", 284.760, 82.593],
  ["M6", 284.760, 87.993],
  ["M6", 284.760, 93.393],
  ["M6", 305.774, 1.593],
  ["M6", 305.774, 6.993],
  ["M6", 305.774, 12.393],
  ["M6", 305.774, 17.793],
  ["M6", 305.774, 23.193],
  ["M6", 305.774, 28.593],
  ["M6", 305.774, 33.993],
  ["M6", 305.774, 39.393],
  ["M6", 305.774, 44.793],
  ["M6", 305.774, 50.193],
  ["M6", 305.774, 55.593],
  ["M6", 305.774, 60.993],
  ["M6", 305.774, 66.393],
  ["M6", 305.774, 71.793],
  ["M6", 305.774, 77.193],
  ["M6", 305.774, 82.593],
  ["M6", 305.774, 87.993],
  ["M6", 305.774, 93.393],
  ["M6", 326.787, 1.593],
  ["M6", 326.787, 6.993],
  ["M6", 326.787, 12.393],
  ["M6", 326.787, 17.793],
  ["M6", 326.787, 23.193],
  ["M6", 326.787, 28.593],
  ["M6", 326.787, 33.993],
  ["M6", 326.787, 39.393],
  ["M6", 326.787, 44.793],
  ["M6", 326.787, 50.193],
  ["M6", 326.787, 55.593],
  ["M6", 326.787, 60.993],
  ["M6", 326.787, 66.393],
  ["M6", 326.787, 71.793],
  ["M6", 326.787, 77.193],
  ["M6", 326.787, 82.593],
  ["M6", 326.787, 87.993],
  ["M6", 326.787, 93.393],
  ["M6", 347.801, 1.593],
  ["M6", 347.801, 6.993],
  ["M6", 347.801, 12.393],
  ["M6", 347.801, 17.793],
  ["M6", 347.801, 23.193],
  ["M6", 347.801, 28.593],
  ["M6", 347.801, 33.993],
  ["M6", 347.801, 39.393],
  ["M6", 347.801, 44.793],
  ["M6", 347.801, 50.193],
  ["M6", 347.801, 55.593],
  ["M6", 347.801, 60.993],
  ["M6", 347.801, 66.393],
  ["M6", 347.801, 71.793],
  ["M6", 347.801, 77.193],
  ["M6", 347.801, 82.593],
  ["M6", 347.801, 87.993],
  ["M6", 347.801, 93.393],
  ["M6", 368.814, 1.593],
  ["M6", 368.814, 6.993],
  ["M6", 368.814, 12.393],
  ["M6", 368.814, 17.793],
  ["M6", 368.814, 23.193],
  ["M6", 368.814, 28.593],
  ["M6", 368.814, 33.993],
  ["M6", 368.814, 39.393],
  ["M6", 368.814, 44.793],
  ["M6", 368.814, 50.193],
  ["M6", 368.814, 55.593],
  ["M6", 368.814, 60.993],
  ["M6", 368.814, 66.393],
  ["M6", 368.814, 71.793],
  ["M6", 368.814, 77.193],
  ["M6", 368.814, 82.593],
  ["M6", 368.814, 87.993],
  ["M6", 368.814, 93.393],
  ["M6", 389.827, 1.593],
  ["M6", 389.827, 6.993],
  ["M6", 389.827, 12.393],
  ["M6", 389.827, 17.793],
  ["M6", 389.827, 23.193],
  ["M6", 389.827, 28.593],
  ["M6", 389.827, 33.993],
  ["M6", 389.827, 39.393],
  ["M6", 389.827, 44.793],
  ["M6", 389.827, 50.193],
  ["M6", 389.827, 55.593],
  ["M6", 389.827, 60.993],
  ["M6", 389.827, 66.393],
  ["M6", 389.827, 71.793],
  ["M6", 389.827, 77.193],
  ["M6", 389.827, 82.593],
  ["M6", 389.827, 87.993],
  ["M6", 389.827, 93.393],
  ["M6", 410.841, 1.593],
  ["M6", 410.841, 6.993],
  ["M6", 410.841, 12.393],
  ["M6", 410.841, 17.793],
  ["M6", 410.841, 23.193],
  ["M6", 410.841, 28.593],
  ["M6", 410.841, 33.993],
  ["M6", 410.841, 39.393],
  ["M6", 410.841, 44.793],
  ["M6", 410.841, 50.193],
  ["M6", 410.841, 55.593],
  ["M6", 410.841, 60.993],
  ["M6", 410.841, 66.393],
  ["M6", 410.841, 71.793],
  ["M6", 410.841, 77.193],
  ["M6", 410.841, 82.593],
  ["M6", 410.841, 87.993],
  ["M6", 410.841, 93.393],
  ["M6", 431.854, 1.593],
  ["M6", 431.854, 6.993],
  ["M6", 431.854, 12.393],
  ["M6", 431.854, 17.793],
  ["M6", 431.854, 23.193],
  ["M6", 431.854, 28.593],
  ["M6", 431.854, 33.993],
  ["M6", 431.854, 39.393],
  ["M6", 431.854, 44.793],
  ["M6", 431.854, 50.193],
  ["M6", 431.854, 55.593],
  ["M6", 431.854, 60.993],
  ["M6", 431.854, 66.393],
  ["M6", 431.854, 71.793],
  ["M6", 431.854, 77.193],
  ["M6", 431.854, 82.593],
  ["M6", 431.854, 87.993],
  ["M6", 431.854, 93.393],
  ["M6", 452.867, 1.593],
  ["M6", 452.867, 6.993],
  ["M6", 452.867, 12.393],
  ["M6", 452.867, 17.793],
  ["M6", 452.867, 23.193],
  ["M6", 452.867, 28.593],
  ["M6", 452.867, 33.993],
  ["M6", 452.867, 39.393],
  ["M6", 452.867, 44.793],
  ["M6", 452.867, 50.193],
  ["M6", 452.867, 55.593],
  ["M6", 452.867, 60.993],
  ["M6", 452.867, 66.393],
  ["M6", 452.867, 71.793],
  ["M6", 452.867, 77.193],
  ["M6", 452.867, 82.593],
  ["M6", 452.867, 87.993],
  ["M6", 452.867, 93.393],
]

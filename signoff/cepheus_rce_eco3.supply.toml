# SoC supply points on the M7 straps, written by the floorplan stage and copied by make supply-points
[power]
sources.VDD = [
  ["M7", 11.859, 1.977],
  ["M7", 11.859, 12.777],
  ["M7", 11.859, 23.577],
  ["M7", 11.859, 34.377],
  ["M7", 11.859, 45.177],
  ["M7", 11.859, 55.977],
  ["M7", 11.859, 66.777],
  ["M7", 11.859, 77.577],
  ["M7", 11.859, 88.377],
  ["M7", 32.851, 1.977],
  ["M7", 32.851, 12.777],
  ["M7", 32.851, 23.577],
  ["M7", 32.851, 34.377],
  ["M7", 32.851, 45.177],
  ["M7", 32.851, 55.977],
  ["M7", 32.851, 66.777],
  ["M7", 32.851, 77.577],
  ["M7", 32.851, 88.377],
  ["M7", 53.843, 1.977],
  ["M7", 53.843, 12.777],
  ["M7", 53.843, 23.577],
  ["M7", 53.843, 34.377],
  ["M7", 53.843, 45.177],
  ["M7", 53.843, 55.977],
  ["M7", 53.843, 66.777],
  ["M7", 53.843, 77.577],
  ["M7", 53.843, 88.377],
  ["M7", 74.835, 1.977],
  ["M7", 74.835, 12.777],
  ["M7", 74.835, 23.577],
  ["M7", 74.835, 34.377],
  ["M7", 74.835, 45.177],
  ["M7", 74.835, 55.977],
  ["M7", 74.835, 66.777],
  ["M7", 74.835, 77.577],
  ["M7", 74.835, 88.377],
  ["M7", 95.827, 1.977],
  ["M7", 95.827, 12.777],
  ["M7", 95.827, 23.577],
  ["M7", 95.827, 34.377],
  ["M7", 95.827, 45.177],
  ["M7", 95.827, 55.977],
  ["M7", 95.827, 66.777],
  ["M7", 95.827, 77.577],
  ["M7", 95.827, 88.377],
  ["M7", 116.819, 1.977],
  ["M7", 116.819, 12.777],
  ["M7", 116.819, 23.577],
  ["M7", 116.819, 34.377],
  ["M7", 116.819, 45.177],
  ["M7", 116.819, 55.977],
  ["M7", 116.819, 66.777],
  ["M7", 116.819, 77.577],
  ["M7", 116.819, 88.377],
  ["M7", 137.811, 1.977],
  ["M7", 137.811, 12.777],
  ["M7", 137.811, 23.577],
  ["M7", 137.811, 34.377],
  ["M7", 137.811, 45.177],
  ["M7", 137.811, 55.977],
  ["M7", 137.811, 66.777],
  ["M7", 137.811, 77.577],
  ["M7", 137.811, 88.377],
  ["M7", 158.803, 1.977],
  ["M7", 158.803, 12.777],
  ["M7", 158.803, 23.577],
  ["M7", 158.803, 34.377],
  ["M7", 158.803, 45.177],
  ["M7", 158.803, 55.977],
  ["M7", 158.803, 66.777],
  ["M7", 158.803, 77.577],
  ["M7", 158.803, 88.377],
  ["M7", 179.795, 1.977],
  ["M7", 179.795, 12.777],
  ["M7", 179.795, 23.577],
  ["M7", 179.795, 34.377],
  ["M7", 179.795, 45.177],
  ["M7", 179.795, 55.977],
  ["M7", 179.795, 66.777],
  ["M7", 179.795, 77.577],
  ["M7", 179.795, 88.377],
  ["M7", 200.787, 1.977],
  ["M7", 200.787, 12.777],
  ["M7", 200.787, 23.577],
  ["M7", 200.787, 34.377],
  ["M7", 200.787, 45.177],
  ["M7", 200.787, 55.977],
  ["M7", 200.787, 66.777],
  ["M7", 200.787, 77.577],
  ["M7", 200.787, 88.377],
  ["M7", 221.779, 1.977],
  ["M7", 221.779, 12.777],
  ["M7", 221.779, 23.577],
  ["M7", 221.779, 34.377],
  ["M7", 221.779, 45.177],
  ["M7", 221.779, 55.977],
  ["M7", 221.779, 66.777],
  ["M7", 221.779, 77.577],
  ["M7", 221.779, 88.377],
  ["M7", 242.771, 1.977],
  ["M7", 242.771, 12.777],
  ["M7", 242.771, 23.577],
  ["M7", 242.771, 34.377],
  ["M7", 242.771, 45.177],
  ["M7", 242.771, 55.977],
  ["M7", 242.771, 66.777],
  ["M7", 242.771, 77.577],
  ["M7", 242.771, 88.377],
  ["M7", 263.763, 1.977],
  ["M7", 263.763, 12.777],
  ["M7", 263.763, 23.577],
  ["M7", 263.763, 34.377],
  ["M7", 263.763, 45.177],
  ["M7", 263.763, 55.977],
  ["M7", 263.763, 66.777],
  ["M7", 263.763, 77.577],
  ["M7", 263.763, 88.377],
  ["M7", 284.755, 1.977],
  ["M7", 284.755, 12.777],
  ["M7", 284.755, 23.577],
  ["M7", 284.755, 34.377],
  ["M7", 284.755, 45.177],
  ["M7", 284.755, 55.977],
  ["M7", 284.755, 66.777],
  ["M7", 284.755, 77.577],
  ["M7", 284.755, 88.377],
  ["M7", 305.747, 1.977],
  ["M7", 305.747, 12.777],
  ["M7", 305.747, 23.577],
  ["M7", 305.747, 34.377],
  ["M7", 305.747, 45.177],
  ["M7", 305.747, 55.977],
  ["M7", 305.747, 66.777],
  ["M7", 305.747, 77.577],
  ["M7", 305.747, 88.377],
  ["M7", 326.739, 1.977],
  ["M7", 326.739, 12.777],
  ["M7", 326.739, 23.577],
  ["M7", 326.739, 34.377],
  ["M7", 326.739, 45.177],
  ["M7", 326.739, 55.977],
  ["M7", 326.739, 66.777],
  ["M7", 326.739, 77.577],
  ["M7", 326.739, 88.377],
  ["M7", 347.731, 1.977],
  ["M7", 347.731, 12.777],
  ["M7", 347.731, 23.577],
  ["M7", 347.731, 34.377],
  ["M7", 347.731, 45.177],
  ["M7", 347.731, 55.977],
  ["M7", 347.731, 66.777],
  ["M7", 347.731, 77.577],
  ["M7", 347.731, 88.377],
  ["M7", 368.723, 1.977],
  ["M7", 368.723, 12.777],
  ["M7", 368.723, 23.577],
  ["M7", 368.723, 34.377],
  ["M7", 368.723, 45.177],
  ["M7", 368.723, 55.977],
  ["M7", 368.723, 66.777],
  ["M7", 368.723, 77.577],
  ["M7", 368.723, 88.377],
  ["M7", 389.715, 1.977],
  ["M7", 389.715, 12.777],
  ["M7", 389.715, 23.577],
  ["M7", 389.715, 34.377],
  ["M7", 389.715, 45.177],
  ["M7", 389.715, 55.977],
  ["M7", 389.715, 66.777],
  ["M7", 389.715, 77.577],
  ["M7", 389.715, 88.377],
  ["M7", 410.707, 1.977],
  ["M7", 410.707, 12.777],
  ["M7", 410.707, 23.577],
  ["M7", 410.707, 34.377],
  ["M7", 410.707, 45.177],
  ["M7", 410.707, 55.977],
  ["M7", 410.707, 66.777],
  ["M7", 410.707, 77.577],
  ["M7", 410.707, 88.377],
  ["M7", 431.699, 1.977],
  ["M7", 431.699, 12.777],
  ["M7", 431.699, 23.577],
  ["M7", 431.699, 34.377],
  ["M7", 431.699, 45.177],
  ["M7", 431.699, 55.977],
  ["M7", 431.699, 66.777],
  ["M7", 431.699, 77.577],
  ["M7", 431.699, 88.377],
  ["M7", 452.691, 1.977],
  ["M7", 452.691, 12.777],
  ["M7", 452.691, 23.577],
  ["M7", 452.691, 34.377],
  ["M7", 452.691, 45.177],
  ["M7", 452.691, 55.977],
  ["M7", 452.691, 66.777],
  ["M7", 452.691, 77.577],
  ["M7", 452.691, 88.377],
]
sources.VSS = [
  ["M7", 11.475, 1.593],
  ["M7", 11.475, 12.393],
  ["M7", 11.475, 23.193],
  ["M7", 11.475, 33.993],
  ["M7", 11.475, 44.793],
  ["M7", 11.475, 55.593],
  ["M7", 11.475, 66.393],
  ["M7", 11.475, 77.193],
  ["M7", 11.475, 87.993],
  ["M7", 32.467, 1.593],
  ["M7", 32.467, 12.393],
  ["M7", 32.467, 23.193],
  ["M7", 32.467, 33.993],
  ["M7", 32.467, 44.793],
  ["M7", 32.467, 55.593],
  ["M7", 32.467, 66.393],
  ["M7", 32.467, 77.193],
  ["M7", 32.467, 87.993],
  ["M7", 53.459, 1.593],
  ["M7", 53.459, 12.393],
  ["M7", 53.459, 23.193],
  ["M7", 53.459, 33.993],
  ["M7", 53.459, 44.793],
  ["M7", 53.459, 55.593],
  ["M7", 53.459, 66.393],
  ["M7", 53.459, 77.193],
  ["M7", 53.459, 87.993],
  ["M7", 74.451, 1.593],
  ["M7", 74.451, 12.393],
  ["M7", 74.451, 23.193],
  ["M7", 74.451, 33.993],
  ["M7", 74.451, 44.793],
  ["M7", 74.451, 55.593],
  ["M7", 74.451, 66.393],
  ["M7", 74.451, 77.193],
  ["M7", 74.451, 87.993],
  ["M7", 95.443, 1.593],
  ["M7", 95.443, 12.393],
  ["M7", 95.443, 23.193],
  ["M7", 95.443, 33.993],
  ["M7", 95.443, 44.793],
  ["M7", 95.443, 55.593],
  ["M7", 95.443, 66.393],
  ["M7", 95.443, 77.193],
  ["M7", 95.443, 87.993],
  ["M7", 116.435, 1.593],
  ["M7", 116.435, 12.393],
  ["M7", 116.435, 23.193],
  ["M7", 116.435, 33.993],
  ["M7", 116.435, 44.793],
  ["M7", 116.435, 55.593],
  ["M7", 116.435, 66.393],
  ["M7", 116.435, 77.193],
  ["M7", 116.435, 87.993],
  ["M7", 137.427, 1.593],
  ["M7", 137.427, 12.393],
  ["M7", 137.427, 23.193],
  ["M7", 137.427, 33.993],
  ["M7", 137.427, 44.793],
  ["M7", 137.427, 55.593],
  ["M7", 137.427, 66.393],
  ["M7", 137.427, 77.193],
  ["M7", 137.427, 87.993],
  ["M7", 158.419, 1.593],
  ["M7", 158.419, 12.393],
  ["M7", 158.419, 23.193],
  ["M7", 158.419, 33.993],
  ["M7", 158.419, 44.793],
  ["M7", 158.419, 55.593],
  ["M7", 158.419, 66.393],
  ["M7", 158.419, 77.193],
  ["M7", 158.419, 87.993],
  ["M7", 179.411, 1.593],
  ["M7", 179.411, 12.393],
  ["M7", 179.411, 23.193],
  ["M7", 179.411, 33.993],
  ["M7", 179.411, 44.793],
  ["M7", 179.411, 55.593],
  ["M7", 179.411, 66.393],
  ["M7", 179.411, 77.193],
  ["M7", 179.411, 87.993],
  ["M7", 200.403, 1.593],
  ["M7", 200.403, 12.393],
  ["M7", 200.403, 23.193],
  ["M7", 200.403, 33.993],
  ["M7", 200.403, 44.793],
  ["M7", 200.403, 55.593],
  ["M7", 200.403, 66.393],
  ["M7", 200.403, 77.193],
  ["M7", 200.403, 87.993],
  ["M7", 221.395, 1.593],
  ["M7", 221.395, 12.393],
  ["M7", 221.395, 23.193],
  ["M7", 221.395, 33.993],
  ["M7", 221.395, 44.793],
  ["M7", 221.395, 55.593],
  ["M7", 221.395, 66.393],
  ["M7", 221.395, 77.193],
  ["M7", 221.395, 87.993],
  ["M7", 242.387, 1.593],
  ["M7", 242.387, 12.393],
  ["M7", 242.387, 23.193],
  ["M7", 242.387, 33.993],
  ["M7", 242.387, 44.793],
  ["M7", 242.387, 55.593],
  ["M7", 242.387, 66.393],
  ["M7", 242.387, 77.193],
  ["M7", 242.387, 87.993],
  ["M7", 263.379, 1.593],
  ["M7", 263.379, 12.393],
  ["M7", 263.379, 23.193],
  ["M7", 263.379, 33.993],
  ["M7", 263.379, 44.793],
  ["M7", 263.379, 55.593],
  ["M7", 263.379, 66.393],
  ["M7", 263.379, 77.193],
  ["M7", 263.379, 87.993],
  ["M7", 284.371, 1.593],
  ["M7", 284.371, 12.393],
  ["M7", 284.371, 23.193],
  ["M7", 284.371, 33.993],
  ["M7", 284.371, 44.793],
  ["M7", 284.371, 55.593],
  ["M7", 284.371, 66.393],
  ["M7", 284.371, 77.193],
  ["M7", 284.371, 87.993],
  ["M7", 305.363, 1.593],
  ["M7", 305.363, 12.393],
  ["M7", 305.363, 23.193],
  ["M7", 305.363, 33.993],
  ["M7", 305.363, 44.793],
  ["M7", 305.363, 55.593],
  ["M7", 305.363, 66.393],
  ["M7", 305.363, 77.193],
  ["M7", 305.363, 87.993],
  ["M7", 326.355, 1.593],
  ["M7", 326.355, 12.393],
  ["M7", 326.355, 23.193],
  ["M7", 326.355, 33.993],
  ["M7", 326.355, 44.793],
  ["M7", 326.355, 55.593],
  ["M7", 326.355, 66.393],
  ["M7", 326.355, 77.193],
  ["M7", 326.355, 87.993],
  ["M7", 347.347, 1.593],
  ["M7", 347.347, 12.393],
  ["M7", 347.347, 23.193],
  ["M7", 347.347, 33.993],
  ["M7", 347.347, 44.793],
  ["M7", 347.347, 55.593],
  ["M7", 347.347, 66.393],
  ["M7", 347.347, 77.193],
  ["M7", 347.347, 87.993],
  ["M7", 368.339, 1.593],
  ["M7", 368.339, 12.393],
  ["M7", 368.339, 23.193],
  ["M7", 368.339, 33.993],
  ["M7", 368.339, 44.793],
  ["M7", 368.339, 55.593],
  ["M7", 368.339, 66.393],
  ["M7", 368.339, 77.193],
  ["M7", 368.339, 87.993],
  ["M7", 389.331, 1.593],
  ["M7", 389.331, 12.393],
  ["M7", 389.331, 23.193],
  ["M7", 389.331, 33.993],
  ["M7", 389.331, 44.793],
  ["M7", 389.331, 55.593],
  ["M7", 389.331, 66.393],
  ["M7", 389.331, 77.193],
  ["M7", 389.331, 87.993],
  ["M7", 410.323, 1.593],
  ["M7", 410.323, 12.393],
  ["M7", 410.323, 23.193],
  ["M7", 410.323, 33.993],
  ["M7", 410.323, 44.793],
  ["M7", 410.323, 55.593],
  ["M7", 410.323, 66.393],
  ["M7", 410.323, 77.193],
  ["M7", 410.323, 87.993],
  ["M7", 431.315, 1.593],
  ["M7", 431.315, 12.393],
  ["M7", 431.315, 23.193],
  ["M7", 431.315, 33.993],
  ["M7", 431.315, 44.793],
  ["M7", 431.315, 55.593],
  ["M7", 431.315, 66.393],
  ["M7", 431.315, 77.193],
  ["M7", 431.315, 87.993],
  ["M7", 452.307, 1.593],
  ["M7", 452.307, 12.393],
  ["M7", 452.307, 23.193],
  ["M7", 452.307, 33.993],
  ["M7", 452.307, 44.793],
  ["M7", 452.307, 55.593],
  ["M7", 452.307, 66.393],
  ["M7", 452.307, 77.193],
  ["M7", 452.307, 87.993],
]

# SoC supply points on the M6 straps, written by the floorplan stage and copied by make supply-points
[power]
sources.VDD = [
  ["M6", 11.448, 1.977],
  ["M6", 11.448, 7.377],
  ["M6", 11.448, 12.777],
  ["M6", 11.448, 18.177],
  ["M6", 11.448, 23.577],
  ["M6", 11.448, 28.977],
  ["M6", 11.448, 34.377],
  ["M6", 11.448, 39.777],
  ["M6", 11.448, 45.177],
  ["M6", 11.448, 50.577],
  ["M6", 11.448, 55.977],
  ["M6", 11.448, 61.377],
  ["M6", 11.448, 66.777],
  ["M6", 11.448, 72.177],
  ["M6", 11.448, 77.577],
  ["M6", 11.448, 82.977],
  ["M6", 11.448, 88.377],
  ["M6", 32.184, 1.977],
  ["M6", 32.184, 7.377],
  ["M6", 32.184, 12.777],
  ["M6", 32.184, 18.177],
  ["M6", 32.184, 23.577],
  ["M6", 32.184, 28.977],
  ["M6", 32.184, 34.377],
  ["M6", 32.184, 39.777],
  ["M6", 32.184, 45.177],
  ["M6", 32.184, 50.577],
  ["M6", 32.184, 55.977],
  ["M6", 32.184, 61.377],
  ["M6", 32.184, 66.777],
  ["M6", 32.184, 72.177],
  ["M6", 32.184, 77.577],
  ["M6", 32.184, 82.977],
  ["M6", 32.184, 88.377],
  ["M6", 52.920, 1.977],
  ["M6", 52.920, 7.377],
  ["M6", 52.920, 12.777],
  ["M6", 52.920, 18.177],
  ["M6", 52.920, 23.577],
  ["M6", 52.920, 28.977],
  ["M6", 52.920, 34.377],
  ["M6", 52.920, 39.777],
  ["M6", 52.920, 45.177],
  ["M6", 52.920, 50.577],
  ["M6", 52.920, 55.977],
  ["M6", 52.920, 61.377],
  ["M6", 52.920, 66.777],
  ["M6", 52.920, 72.177],
  ["M6", 52.920, 77.577],
  ["M6", 52.920, 82.977],
  ["M6", 52.920, 88.377],
  ["M6", 73.656, 1.977],
  ["M6", 73.656, 7.377],
  ["M6", 73.656, 12.777],
  ["M6", 73.656, 18.177],
  ["M6", 73.656, 23.577],
  ["M6", 73.656, 28.977],
  ["M6", 73.656, 34.377],
  ["M6", 73.656, 39.777],
  ["M6", 73.656, 45.177],
  ["M6", 73.656, 50.577],
  ["M6", 73.656, 55.977],
  ["M6", 73.656, 61.377],
  ["M6", 73.656, 66.777],
  ["M6", 73.656, 72.177],
  ["M6", 73.656, 77.577],
  ["M6", 73.656, 82.977],
  ["M6", 73.656, 88.377],
  ["M6", 94.392, 1.977],
  ["M6", 94.392, 7.377],
  ["M6", 94.392, 12.777],
  ["M6", 94.392, 18.177],
  ["M6", 94.392, 23.577],
  ["M6", 94.392, 28.977],
  ["M6", 94.392, 34.377],
  ["M6", 94.392, 39.777],
  ["M6", 94.392, 45.177],
  ["M6", 94.392, 50.577],
  ["M6", 94.392, 55.977],
  ["M6", 94.392, 61.377],
  ["M6", 94.392, 66.777],
  ["M6", 94.392, 72.177],
  ["M6", 94.392, 77.577],
  ["M6", 94.392, 82.977],
  ["M6", 94.392, 88.377],
  ["M6", 115.128, 1.977],
  ["M6", 115.128, 7.377],
  ["M6", 115.128, 12.777],
  ["M6", 115.128, 18.177],
  ["M6", 115.128, 23.577],
  ["M6", 115.128, 28.977],
  ["M6", 115.128, 34.377],
  ["M6", 115.128, 39.777],
  ["M6", 115.128, 45.177],
  ["M6", 115.128, 50.577],
  ["M6", 115.128, 55.977],
  ["M6", 115.128, 61.377],
  ["M6", 115.128, 66.777],
  ["M6", 115.128, 72.177],
  ["M6", 115.128, 77.577],
  ["M6", 115.128, 82.977],
  ["M6", 115.128, 88.377],
  ["M6", 135.864, 1.977],
  ["M6", 135.864, 7.377],
  ["M6", 135.864, 12.777],
  ["M6", 135.864, 18.177],
  ["M6", 135.864, 23.577],
  ["M6", 135.864, 28.977],
  ["M6", 135.864, 34.377],
  ["M6", 135.864, 39.777],
  ["M6", 135.864, 45.177],
  ["M6", 135.864, 50.577],
  ["M6", 135.864, 55.977],
  ["M6", 135.864, 61.377],
  ["M6", 135.864, 66.777],
  ["M6", 135.864, 72.177],
  ["M6", 135.864, 77.577],
  ["M6", 135.864, 82.977],
  ["M6", 135.864, 88.377],
  ["M6", 156.600, 1.977],
  ["M6", 156.600, 7.377],
  ["M6", 156.600, 12.777],
  ["M6", 156.600, 18.177],
  ["M6", 156.600, 23.577],
  ["M6", 156.600, 28.977],
  ["M6", 156.600, 34.377],
  ["M6", 156.600, 39.777],
  ["M6", 156.600, 45.177],
  ["M6", 156.600, 50.577],
  ["M6", 156.600, 55.977],
  ["M6", 156.600, 61.377],
  ["M6", 156.600, 66.777],
  ["M6", 156.600, 72.177],
  ["M6", 156.600, 77.577],
  ["M6", 156.600, 82.977],
  ["M6", 156.600, 88.377],
  ["M6", 177.336, 1.977],
  ["M6", 177.336, 7.377],
  ["M6", 177.336, 12.777],
  ["M6", 177.336, 18.177],
  ["M6", 177.336, 23.577],
  ["M6", 177.336, 28.977],
  ["M6", 177.336, 34.377],
  ["M6", 177.336, 39.777],
  ["M6", 177.336, 45.177],
  ["M6", 177.336, 50.577],
  ["M6", 177.336, 55.977],
  ["M6", 177.336, 61.377],
  ["M6", 177.336, 66.777],
  ["M6", 177.336, 72.177],
  ["M6", 177.336, 77.577],
  ["M6", 177.336, 82.977],
  ["M6", 177.336, 88.377],
  ["M6", 198.072, 1.977],
  ["M6", 198.072, 7.377],
  ["M6", 198.072, 12.777],
  ["M6", 198.072, 18.177],
  ["M6", 198.072, 23.577],
  ["M6", 198.072, 28.977],
  ["M6", 198.072, 34.377],
  ["M6", 198.072, 39.777],
  ["M6", 198.072, 45.177],
  ["M6", 198.072, 50.577],
  ["M6", 198.072, 55.977],
  ["M6", 198.072, 61.377],
  ["M6", 198.072, 66.777],
  ["M6", 198.072, 72.177],
  ["M6", 198.072, 77.577],
  ["M6", 198.072, 82.977],
  ["M6", 198.072, 88.377],
  ["M6", 218.808, 1.977],
  ["M6", 218.808, 7.377],
  ["M6", 218.808, 12.777],
  ["M6", 218.808, 18.177],
  ["M6", 218.808, 23.577],
  ["M6", 218.808, 28.977],
  ["M6", 218.808, 34.377],
  ["M6", 218.808, 39.777],
  ["M6", 218.808, 45.177],
  ["M6", 218.808, 50.577],
  ["M6", 218.808, 55.977],
  ["M6", 218.808, 61.377],
  ["M6", 218.808, 66.777],
  ["M6", 218.808, 72.177],
  ["M6", 218.808, 77.577],
  ["M6", 218.808, 82.977],
  ["M6", 218.808, 88.377],
  ["M6", 239.544, 1.977],
  ["M6", 239.544, 7.377],
  ["M6", 239.544, 12.777],
  ["M6", 239.544, 18.177],
  ["M6", 239.544, 23.577],
  ["M6", 239.544, 28.977],
  ["M6", 239.544, 34.377],
  ["M6", 239.544, 39.777],
  ["M6", 239.544, 45.177],
  ["M6", 239.544, 50.577],
  ["M6", 239.544, 55.977],
  ["M6", 239.544, 61.377],
  ["M6", 239.544, 66.777],
  ["M6", 239.544, 72.177],
  ["M6", 239.544, 77.577],
  ["M6", 239.544, 82.977],
  ["M6", 239.544, 88.377],
  ["M6", 260.280, 1.977],
  ["M6", 260.280, 7.377],
  ["M6", 260.280, 12.777],
  ["M6", 260.280, 18.177],
  ["M6", 260.280, 23.577],
  ["M6", 260.280, 28.977],
  ["M6", 260.280, 34.377],
  ["M6", 260.280, 39.777],
  ["M6", 260.280, 45.177],
  ["M6", 260.280, 50.577],
  ["M6", 260.280, 55.977],
  ["M6", 260.280, 61.377],
  ["M6", 260.280, 66.777],
  ["M6", 260.280, 72.177],
  ["M6", 260.280, 77.577],
  ["M6", 260.280, 82.977],
  ["M6", 260.280, 88.377],
  ["M6", 281.016, 1.977],
  ["M6", 281.016, 7.377],
  ["M6", 281.016, 12.777],
  ["M6", 281.016, 18.177],
  ["M6", 281.016, 23.577],
  ["M6", 281.016, 28.977],
  ["M6", 281.016, 34.377],
  ["M6", 281.016, 39.777],
  ["M6", 281.016, 45.177],
  ["M6", 281.016, 50.577],
  ["M6", 281.016, 55.977],
  ["M6", 281.016, 61.377],
  ["M6", 281.016, 66.777],
  ["M6", 281.016, 72.177],
  ["M6", 281.016, 77.577],
  ["M6", 281.016, 82.977],
  ["M6", 281.016, 88.377],
  ["M6", 301.752, 1.977],
  ["M6", 301.752, 7.377],
  ["M6", 301.752, 12.777],
  ["M6", 301.752, 18.177],
  ["M6", 301.752, 23.577],
  ["M6", 301.752, 28.977],
  ["M6", 301.752, 34.377],
  ["M6", 301.752, 39.777],
  ["M6", 301.752, 45.177],
  ["M6", 301.752, 50.577],
  ["M6", 301.752, 55.977],
  ["M6", 301.752, 61.377],
  ["M6", 301.752, 66.777],
  ["M6", 301.752, 72.177],
  ["M6", 301.752, 77.577],
  ["M6", 301.752, 82.977],
  ["M6", 301.752, 88.377],
  ["M6", 322.488, 1.977],
  ["M6", 322.488, 7.377],
  ["M6", 322.488, 12.777],
  ["M6", 322.488, 18.177],
  ["M6", 322.488, 23.577],
  ["M6", 322.488, 28.977],
  ["M6", 322.488, 34.377],
  ["M6", 322.488, 39.777],
  ["M6", 322.488, 45.177],
  ["M6", 322.488, 50.577],
  ["M6", 322.488, 55.977],
  ["M6", 322.488, 61.377],
  ["M6", 322.488, 66.777],
  ["M6", 322.488, 72.177],
  ["M6", 322.488, 77.577],
  ["M6", 322.488, 82.977],
  ["M6", 322.488, 88.377],
  ["M6", 343.224, 1.977],
  ["M6", 343.224, 7.377],
  ["M6", 343.224, 12.777],
  ["M6", 343.224, 18.177],
  ["M6", 343.224, 23.577],
  ["M6", 343.224, 28.977],
  ["M6", 343.224, 34.377],
  ["M6", 343.224, 39.777],
  ["M6", 343.224, 45.177],
  ["M6", 343.224, 50.577],
  ["M6", 343.224, 55.977],
  ["M6", 343.224, 61.377],
  ["M6", 343.224, 66.777],
  ["M6", 343.224, 72.177],
  ["M6", 343.224, 77.577],
  ["M6", 343.224, 82.977],
  ["M6", 343.224, 88.377],
  ["M6", 363.960, 1.977],
  ["M6", 363.960, 7.377],
  ["M6", 363.960, 12.777],
  ["M6", 363.960, 18.177],
  ["M6", 363.960, 23.577],
  ["M6", 363.960, 28.977],
  ["M6", 363.960, 34.377],
  ["M6", 363.960, 39.777],
  ["M6", 363.960, 45.177],
  ["M6", 363.960, 50.577],
  ["M6", 363.960, 55.977],
  ["M6", 363.960, 61.377],
  ["M6", 363.960, 66.777],
  ["M6", 363.960, 72.177],
  ["M6", 363.960, 77.577],
  ["M6", 363.960, 82.977],
  ["M6", 363.960, 88.377],
  ["M6", 384.696, 1.977],
  ["M6", 384.696, 7.377],
  ["M6", 384.696, 12.777],
  ["M6", 384.696, 18.177],
  ["M6", 384.696, 23.577],
  ["M6", 384.696, 28.977],
  ["M6", 384.696, 34.377],
  ["M6", 384.696, 39.777],
  ["M6", 384.696, 45.177],
  ["M6", 384.696, 50.577],
  ["M6", 384.696, 55.977],
  ["M6", 384.696, 61.377],
  ["M6", 384.696, 66.777],
  ["M6", 384.696, 72.177],
  ["M6", 384.696, 77.577],
  ["M6", 384.696, 82.977],
  ["M6", 384.696, 88.377],
  ["M6", 405.432, 1.977],
  ["M6", 405.432, 7.377],
  ["M6", 405.432, 12.777],
  ["M6", 405.432, 18.177],
  ["M6", 405.432, 23.577],
  ["M6", 405.432, 28.977],
  ["M6", 405.432, 34.377],
  ["M6", 405.432, 39.777],
  ["M6", 405.432, 45.177],
  ["M6", 405.432, 50.577],
  ["M6", 405.432, 55.977],
  ["M6", 405.432, 61.377],
  ["M6", 405.432, 66.777],
  ["M6", 405.432, 72.177],
  ["M6", 405.432, 77.577],
  ["M6", 405.432, 82.977],
  ["M6", 405.432, 88.377],
  ["M6", 426.168, 1.977],
  ["M6", 426.168, 7.377],
  ["M6", 426.168, 12.777],
  ["M6", 426.168, 18.177],
  ["M6", 426.168, 23.577],
  ["M6", 426.168, 28.977],
  ["M6", 426.168, 34.377],
  ["M6", 426.168, 39.777],
  ["M6", 426.168, 45.177],
  ["M6", 426.168, 50.577],
  ["M6", 426.168, 55.977],
  ["M6", 426.168, 61.377],
  ["M6", 426.168, 66.777],
  ["M6", 426.168, 72.177],
  ["M6", 426.168, 77.577],
  ["M6", 426.168, 82.977],
  ["M6", 426.168, 88.377],
  ["M6", 446.904, 1.977],
  ["M6", 446.904, 7.377],
  ["M6", 446.904, 12.777],
  ["M6", 446.904, 18.177],
  ["M6", 446.904, 23.577],
  ["M6", 446.904, 28.977],
  ["M6", 446.904, 34.377],
  ["M6", 446.904, 39.777],
  ["M6", 446.904, 45.177],
  ["M6", 446.904, 50.577],
  ["M6", 446.904, 55.977],
  ["M6", 446.904, 61.377],
  ["M6", 446.904, 66.777],
  ["M6", 446.904, 72.177],
  ["M6", 446.904, 77.577],
  ["M6", 446.904, 82.977],
  ["M6", 446.904, 88.377],
]
sources.VSS = [
  ["M6", 11.448, 1.593],
  ["M6", 11.448, 6.993],
  ["M6", 11.448, 12.393],
  ["M6", 11.448, 17.793],
  ["M6", 11.448, 23.193],
  ["M6", 11.448, 28.593],
  ["M6", 11.448, 33.993],
  ["M6", 11.448, 39.393],
  ["M6", 11.448, 44.793],
  ["M6", 11.448, 50.193],
  ["M6", 11.448, 55.593],
  ["M6", 11.448, 60.993],
  ["M6", 11.448, 66.393],
  ["M6", 11.448, 71.793],
  ["M6", 11.448, 77.193],
  ["M6", 11.448, 82.593],
  ["M6", 11.448, 87.993],
  ["M6", 32.184, 1.593],
  ["M6", 32.184, 6.993],
  ["M6", 32.184, 12.393],
  ["M6", 32.184, 17.793],
  ["M6", 32.184, 23.193],
  ["M6", 32.184, 28.593],
  ["M6", 32.184, 33.993],
  ["M6", 32.184, 39.393],
  ["M6", 32.184, 44.793],
  ["M6", 32.184, 50.193],
  ["M6", 32.184, 55.593],
  ["M6", 32.184, 60.993],
  ["M6", 32.184, 66.393],
  ["M6", 32.184, 71.793],
  ["M6", 32.184, 77.193],
  ["M6", 32.184, 82.593],
  ["M6", 32.184, 87.993],
  ["M6", 52.920, 1.593],
  ["M6", 52.920, 6.993],
  ["M6", 52.920, 12.393],
  ["M6", 52.920, 17.793],
  ["M6", 52.920, 23.193],
  ["M6", 52.920, 28.593],
  ["M6", 52.920, 33.993],
  ["M6", 52.920, 39.393],
  ["M6", 52.920, 44.793],
  ["M6", 52.920, 50.193],
  ["M6", 52.920, 55.593],
  ["M6", 52.920, 60.993],
  ["M6", 52.920, 66.393],
  ["M6", 52.920, 71.793],
  ["M6", 52.920, 77.193],
  ["M6", 52.920, 82.593],
  ["M6", 52.920, 87.993],
  ["M6", 73.656, 1.593],
  ["M6", 73.656, 6.993],
  ["M6", 73.656, 12.393],
  ["M6", 73.656, 17.793],
  ["M6", 73.656, 23.193],
  ["M6", 73.656, 28.593],
  ["M6", 73.656, 33.993],
  ["M6", 73.656, 39.393],
  ["M6", 73.656, 44.793],
  ["M6", 73.656, 50.193],
  ["M6", 73.656, 55.593],
  ["M6", 73.656, 60.993],
  ["M6", 73.656, 66.393],
  ["M6", 73.656, 71.793],
  ["M6", 73.656, 77.193],
  ["M6", 73.656, 82.593],
  ["M6", 73.656, 87.993],
  ["M6", 94.392, 1.593],
  ["M6", 94.392, 6.993],
  ["M6", 94.392, 12.393],
  ["M6", 94.392, 17.793],
  ["M6", 94.392, 23.193],
  ["M6", 94.392, 28.593],
  ["M6", 94.392, 33.993],
  ["M6", 94.392, 39.393],
  ["M6", 94.392, 44.793],
  ["M6", 94.392, 50.193],
  ["M6", 94.392, 55.593],
  ["M6", 94.392, 60.993],
  ["M6", 94.392, 66.393],
  ["M6", 94.392, 71.793],
  ["M6", 94.392, 77.193],
  ["M6", 94.392, 82.593],
  ["M6", 94.392, 87.993],
  ["M6", 115.128, 1.593],
  ["M6", 115.128, 6.993],
  ["M6", 115.128, 12.393],
  ["M6", 115.128, 17.793],
  ["M6", 115.128, 23.193],
  ["M6", 115.128, 28.593],
  ["M6", 115.128, 33.993],
  ["M6", 115.128, 39.393],
  ["M6", 115.128, 44.793],
  ["M6", 115.128, 50.193],
  ["M6", 115.128, 55.593],
  ["M6", 115.128, 60.993],
  ["M6", 115.128, 66.393],
  ["M6", 115.128, 71.793],
  ["M6", 115.128, 77.193],
  ["M6", 115.128, 82.593],
  ["M6", 115.128, 87.993],
  ["M6", 135.864, 1.593],
  ["M6", 135.864, 6.993],
  ["M6", 135.864, 12.393],
  ["M6", 135.864, 17.793],
  ["M6", 135.864, 23.193],
  ["M6", 135.864, 28.593],
  ["M6", 135.864, 33.993],
  ["M6", 135.864, 39.393],
  ["M6", 135.864, 44.793],
  ["M6", 135.864, 50.193],
  ["M6", 135.864, 55.593],
  ["M6", 135.864, 60.993],
  ["M6", 135.864, 66.393],
  ["M6", 135.864, 71.793],
  ["M6", 135.864, 77.193],
  ["M6", 135.864, 82.593],
  ["M6", 135.864, 87.993],
  ["M6", 156.600, 1.593],
  ["M6", 156.600, 6.993],
  ["M6", 156.600, 12.393],
  ["M6", 156.600, 17.793],
  ["M6", 156.600, 23.193],
  ["M6", 156.600, 28.593],
  ["M6", 156.600, 33.993],
  ["M6", 156.600, 39.393],
  ["M6", 156.600, 44.793],
  ["M6", 156.600, 50.193],
  ["M6", 156.600, 55.593],
  ["M6", 156.600, 60.993],
  ["M6", 156.600, 66.393],
  ["M6", 156.600, 71.793],
  ["M6", 156.600, 77.193],
  ["M6", 156.600, 82.593],
  ["M6", 156.600, 87.993],
  ["M6", 177.336, 1.593],
  ["M6", 177.336, 6.993],
  ["M6", 177.336, 12.393],
  ["M6", 177.336, 17.793],
  ["M6", 177.336, 23.193],
  ["M6", 177.336, 28.593],
  ["M6", 177.336, 33.993],
  ["M6", 177.336, 39.393],
  ["M6", 177.336, 44.793],
  ["M6", 177.336, 50.193],
  ["M6", 177.336, 55.593],
  ["M6", 177.336, 60.993],
  ["M6", 177.336, 66.393],
  ["M6", 177.336, 71.793],
  ["M6", 177.336, 77.193],
  ["M6", 177.336, 82.593],
  ["M6", 177.336, 87.993],
  ["M6", 198.072, 1.593],
  ["M6", 198.072, 6.993],
  ["M6", 198.072, 12.393],
  ["M6", 198.072, 17.793],
  ["M6", 198.072, 23.193],
  ["M6", 198.072, 28.593],
  ["M6", 198.072, 33.993],
  ["M6", 198.072, 39.393],
  ["M6", 198.072, 44.793],
  ["M6", 198.072, 50.193],
  ["M6", 198.072, 55.593],
  ["M6", 198.072, 60.993],
  ["M6", 198.072, 66.393],
  ["M6", 198.072, 71.793],
  ["M6", 198.072, 77.193],
  ["M6", 198.072, 82.593],
  ["M6", 198.072, 87.993],
  ["M6", 218.808, 1.593],
  ["M6", 218.808, 6.993],
  ["M6", 218.808, 12.393],
  ["M6", 218.808, 17.793],
  ["M6", 218.808, 23.193],
  ["M6", 218.808, 28.593],
  ["M6", 218.808, 33.993],
  ["M6", 218.808, 39.393],
  ["M6", 218.808, 44.793],
  ["M6", 218.808, 50.193],
  ["M6", 218.808, 55.593],
  ["M6", 218.808, 60.993],
  ["M6", 218.808, 66.393],
  ["M6", 218.808, 71.793],
  ["M6", 218.808, 77.193],
  ["M6", 218.808, 82.593],
  ["M6", 218.808, 87.993],
  ["M6", 239.544, 1.593],
  ["M6", 239.544, 6.993],
  ["M6", 239.544, 12.393],
  ["M6", 239.544, 17.793],
  ["M6", 239.544, 23.193],
  ["M6", 239.544, 28.593],
  ["M6", 239.544, 33.993],
  ["M6", 239.544, 39.393],
  ["M6", 239.544, 44.793],
  ["M6", 239.544, 50.193],
  ["M6", 239.544, 55.593],
  ["M6", 239.544, 60.993],
  ["M6", 239.544, 66.393],
  ["M6", 239.544, 71.793],
  ["M6", 239.544, 77.193],
  ["M6", 239.544, 82.593],
  ["M6", 239.544, 87.993],
  ["M6", 260.280, 1.593],
  ["M6", 260.280, 6.993],
  ["M6", 260.280, 12.393],
  ["M6", 260.280, 17.793],
  ["M6", 260.280, 23.193],
  ["M6", 260.280, 28.593],
  ["M6", 260.280, 33.993],
  ["M6", 260.280, 39.393],
  ["M6", 260.280, 44.793],
  ["M6", 260.280, 50.193],
  ["M6", 260.280, 55.593],
  ["M6", 260.280, 60.993],
  ["M6", 260.280, 66.393],
  ["M6", 260.280, 71.793],
  ["M6", 260.280, 77.193],
  ["M6", 260.280, 82.593],
  ["M6", 260.280, 87.993],
  ["M6", 281.016, 1.593],
  ["M6", 281.016, 6.993],
  ["M6", 281.016, 12.393],
  ["M6", 281.016, 17.793],
  ["M6", 281.016, 23.193],
  ["M6", 281.016, 28.593],
  ["M6", 281.016, 33.993],
  ["M6", 281.016, 39.393],
  ["M6", 281.016, 44.793],
  ["M6", 281.016, 50.193],
  ["M6", 281.016, 55.593],
  ["M6", 281.016, 60.993],
  ["M6", 281.016, 66.393],
  ["M6", 281.016, 71.793],
  ["M6", 281.016, 77.193],
  ["M6", 281.016, 82.593],
  ["M6", 281.016, 87.993],
  ["M6", 301.752, 1.593],
  ["M6", 301.752, 6.993],
  ["M6", 301.752, 12.393],
  ["M6", 301.752, 17.793],
  ["M6", 301.752, 23.193],
  ["M6", 301.752, 28.593],
  ["M6", 301.752, 33.993],
  ["M6", 301.752, 39.393],
  ["M6", 301.752, 44.793],
  ["M6", 301.752, 50.193],
  ["M6", 301.752, 55.593],
  ["M6", 301.752, 60.993],
  ["M6", 301.752, 66.393],
  ["M6", 301.752, 71.793],
  ["M6", 301.752, 77.193],
  ["M6", 301.752, 82.593],
  ["M6", 301.752, 87.993],
  ["M6", 322.488, 1.593],
  ["M6", 322.488, 6.993],
  ["M6", 322.488, 12.393],
  ["M6", 322.488, 17.793],
  ["M6", 322.488, 23.193],
  ["M6", 322.488, 28.593],
  ["M6", 322.488, 33.993],
  ["M6", 322.488, 39.393],
  ["M6", 322.488, 44.793],
  ["M6", 322.488, 50.193],
  ["M6", 322.488, 55.593],
  ["M6", 322.488, 60.993],
  ["M6", 322.488, 66.393],
  ["M6", 322.488, 71.793],
  ["M6", 322.488, 77.193],
  ["M6", 322.488, 82.593],
  ["M6", 322.488, 87.993],
  ["M6", 343.224, 1.593],
  ["M6", 343.224, 6.993],
  ["M6", 343.224, 12.393],
  ["M6", 343.224, 17.793],
  ["M6", 343.224, 23.193],
  ["M6", 343.224, 28.593],
  ["M6", 343.224, 33.993],
  ["M6", 343.224, 39.393],
  ["M6", 343.224, 44.793],
  ["M6", 343.224, 50.193],
  ["M6", 343.224, 55.593],
  ["M6", 343.224, 60.993],
  ["M6", 343.224, 66.393],
  ["M6", 343.224, 71.793],
  ["M6", 343.224, 77.193],
  ["M6", 343.224, 82.593],
  ["M6", 343.224, 87.993],
  ["M6", 363.960, 1.593],
  ["M6", 363.960, 6.993],
  ["M6", 363.960, 12.393],
  ["M6", 363.960, 17.793],
  ["M6", 363.960, 23.193],
  ["M6", 363.960, 28.593],
  ["M6", 363.960, 33.993],
  ["M6", 363.960, 39.393],
  ["M6", 363.960, 44.793],
  ["M6", 363.960, 50.193],
  ["M6", 363.960, 55.593],
  ["M6", 363.960, 60.993],
  ["M6", 363.960, 66.393],
  ["M6", 363.960, 71.793],
  ["M6", 363.960, 77.193],
  ["M6", 363.960, 82.593],
  ["M6", 363.960, 87.993],
  ["M6", 384.696, 1.593],
  ["M6", 384.696, 6.993],
  ["M6", 384.696, 12.393],
  ["M6", 384.696, 17.793],
  ["M6", 384.696, 23.193],
  ["M6", 384.696, 28.593],
  ["M6", 384.696, 33.993],
  ["M6", 384.696, 39.393],
  ["M6", 384.696, 44.793],
  ["M6", 384.696, 50.193],
  ["M6", 384.696, 55.593],
  ["M6", 384.696, 60.993],
  ["M6", 384.696, 66.393],
  ["M6", 384.696, 71.793],
  ["M6", 384.696, 77.193],
  ["M6", 384.696, 82.593],
  ["M6", 384.696, 87.993],
  ["M6", 405.432, 1.593],
  ["M6", 405.432, 6.993],
  ["M6", 405.432, 12.393],
  ["M6", 405.432, 17.793],
  ["M6", 405.432, 23.193],
  ["M6", 405.432, 28.593],
  ["M6", 405.432, 33.993],
  ["M6", 405.432, 39.393],
  ["M6", 405.432, 44.793],
  ["M6", 405.432, 50.193],
  ["M6", 405.432, 55.593],
  ["M6", 405.432, 60.993],
  ["M6", 405.432, 66.393],
  ["M6", 405.432, 71.793],
  ["M6", 405.432, 77.193],
  ["M6", 405.432, 82.593],
  ["M6", 405.432, 87.993],
  ["M6", 426.168, 1.593],
  ["M6", 426.168, 6.993],
  ["M6", 426.168, 12.393],
  ["M6", 426.168, 17.793],
  ["M6", 426.168, 23.193],
  ["M6", 426.168, 28.593],
  ["M6", 426.168, 33.993],
  ["M6", 426.168, 39.393],
  ["M6", 426.168, 44.793],
  ["M6", 426.168, 50.193],
  ["M6", 426.168, 55.593],
  ["M6", 426.168, 60.993],
  ["M6", 426.168, 66.393],
  ["M6", 426.168, 71.793],
  ["M6", 426.168, 77.193],
  ["M6", 426.168, 82.593],
  ["M6", 426.168, 87.993],
  ["M6", 446.904, 1.593],
  ["M6", 446.904, 6.993],
  ["M6", 446.904, 12.393],
  ["M6", 446.904, 17.793],
  ["M6", 446.904, 23.193],
  ["M6", 446.904, 28.593],
  ["M6", 446.904, 33.993],
  ["M6", 446.904, 39.393],
  ["M6", 446.904, 44.793],
  ["M6", 446.904, 50.193],
  ["M6", 446.904, 55.593],
  ["M6", 446.904, 60.993],
  ["M6", 446.904, 66.393],
  ["M6", 446.904, 71.793],
  ["M6", 446.904, 77.193],
  ["M6", 446.904, 82.593],
  ["M6", 446.904, 87.993],
]

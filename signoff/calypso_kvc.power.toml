# Written by flow/calypso_kvc/pdn.tcl from the die and the grid: feed points under each bump.
[power]
sources.VDD = [["M9", 11.580, 7.980], ["M9", 11.580, 10.980], ["M9", 11.580, 13.980], ["M9", 11.580, 16.980], ["M9", 11.580, 19.980], ["M9", 91.580, 7.980], ["M9", 91.580, 10.980], ["M9", 91.580, 13.980], ["M9", 91.580, 16.980], ["M9", 91.580, 19.980], ["M9", 171.580, 7.980], ["M9", 171.580, 10.980], ["M9", 171.580, 13.980], ["M9", 171.580, 16.980], ["M9", 171.580, 19.980], ["M9", 171.580, 87.980], ["M9", 171.580, 90.980], ["M9", 171.580, 93.980], ["M9", 171.580, 96.980], ["M9", 171.580, 99.980]]
sources.VDD_KV = [["M9", 51.580, 47.980], ["M9", 51.580, 50.980], ["M9", 51.580, 53.980], ["M9", 51.580, 56.980], ["M9", 51.580, 59.980], ["M9", 131.580, 47.980], ["M9", 131.580, 50.980], ["M9", 131.580, 53.980], ["M9", 131.580, 56.980], ["M9", 131.580, 59.980], ["M9", 11.580, 87.980], ["M9", 11.580, 90.980], ["M9", 11.580, 93.980], ["M9", 11.580, 96.980], ["M9", 11.580, 99.980], ["M9", 91.580, 87.980], ["M9", 91.580, 90.980], ["M9", 91.580, 93.980], ["M9", 91.580, 96.980], ["M9", 91.580, 99.980], ["M9", 51.580, 127.980], ["M9", 51.580, 130.980], ["M9", 51.580, 133.980], ["M9", 51.580, 136.980], ["M9", 131.580, 127.980], ["M9", 131.580, 130.980], ["M9", 131.580, 133.980], ["M9", 131.580, 136.980]]
sources.VSS = [["M9", 59.580, 7.980], ["M9", 59.580, 10.980], ["M9", 59.580, 13.980], ["M9", 59.580, 16.980], ["M9", 59.580, 19.980], ["M9", 139.580, 7.980], ["M9", 139.580, 10.980], ["M9", 139.580, 13.980], ["M9", 139.580, 16.980], ["M9", 139.580, 19.980], ["M9", 19.580, 47.980], ["M9", 19.580, 50.980], ["M9", 19.580, 53.980], ["M9", 19.580, 56.980], ["M9", 19.580, 59.980], ["M9", 99.580, 47.980], ["M9", 99.580, 50.980], ["M9", 99.580, 53.980], ["M9", 99.580, 56.980], ["M9", 99.580, 59.980], ["M9", 179.580, 47.980], ["M9", 179.580, 50.980], ["M9", 179.580, 53.980], ["M9", 179.580, 56.980], ["M9", 179.580, 59.980], ["M9", 59.580, 87.980], ["M9", 59.580, 90.980], ["M9", 59.580, 93.980], ["M9", 59.580, 96.980], ["M9", 59.580, 99.980], ["M9", 139.580, 87.980], ["M9", 139.580, 90.980], ["M9", 139.580, 93.980], ["M9", 139.580, 96.980], ["M9", 139.580, 99.980], ["M9", 19.580, 127.980], ["M9", 19.580, 130.980], ["M9", 19.580, 133.980], ["M9", 19.580, 136.980], ["M9", 19.580, 139.980], ["M9", 99.580, 127.980], ["M9", 99.580, 130.980], ["M9", 99.580, 133.980], ["M9", 99.580, 136.980], ["M9", 99.580, 139.980], ["M9", 179.580, 127.980], ["M9", 179.580, 130.980], ["M9", 179.580, 133.980], ["M9", 179.580, 136.980], ["M9", 179.580, 139.980]]

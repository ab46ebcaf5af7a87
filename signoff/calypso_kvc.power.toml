# Written by flow/calypso_kvc/pdn.tcl from the die and the grid: feed points under each bump.
[power]
sources.VDD = [["M9", 20.080, 6.980], ["M9", 20.080, 8.980], ["M9", 20.080, 10.980], ["M9", 20.080, 12.980], ["M9", 20.080, 14.980], ["M9", 20.080, 16.980], ["M9", 20.080, 18.980], ["M9", 20.080, 20.980], ["M9", 14.080, 6.980], ["M9", 14.080, 8.980], ["M9", 14.080, 10.980], ["M9", 14.080, 12.980], ["M9", 14.080, 14.980], ["M9", 14.080, 16.980], ["M9", 14.080, 18.980], ["M9", 14.080, 20.980], ["M9", 98.080, 6.980], ["M9", 98.080, 8.980], ["M9", 98.080, 10.980], ["M9", 98.080, 12.980], ["M9", 98.080, 14.980], ["M9", 98.080, 16.980], ["M9", 98.080, 18.980], ["M9", 98.080, 20.980], ["M9", 92.080, 6.980], ["M9", 92.080, 8.980], ["M9", 92.080, 10.980], ["M9", 92.080, 12.980], ["M9", 92.080, 14.980], ["M9", 92.080, 16.980], ["M9", 92.080, 18.980], ["M9", 92.080, 20.980], ["M9", 182.080, 6.980], ["M9", 182.080, 8.980], ["M9", 182.080, 10.980], ["M9", 182.080, 12.980], ["M9", 182.080, 14.980], ["M9", 182.080, 16.980], ["M9", 182.080, 18.980], ["M9", 182.080, 20.980], ["M9", 176.080, 6.980], ["M9", 176.080, 8.980], ["M9", 176.080, 10.980], ["M9", 176.080, 12.980], ["M9", 176.080, 14.980], ["M9", 176.080, 16.980], ["M9", 176.080, 18.980], ["M9", 176.080, 20.980], ["M9", 170.080, 6.980], ["M9", 170.080, 8.980], ["M9", 170.080, 10.980], ["M9", 170.080, 12.980], ["M9", 170.080, 14.980], ["M9", 170.080, 16.980], ["M9", 170.080, 18.980], ["M9", 170.080, 20.980], ["M9", 182.080, 86.980], ["M9", 182.080, 88.980], ["M9", 182.080, 90.980], ["M9", 182.080, 92.980], ["M9", 182.080, 94.980], ["M9", 182.080, 96.980], ["M9", 182.080, 98.980], ["M9", 182.080, 100.980], ["M9", 176.080, 86.980], ["M9", 176.080, 88.980], ["M9", 176.080, 90.980], ["M9", 176.080, 92.980], ["M9", 176.080, 94.980], ["M9", 176.080, 96.980], ["M9", 176.080, 98.980], ["M9", 176.080, 100.980], ["M9", 170.080, 86.980], ["M9", 170.080, 88.980], ["M9", 170.080, 90.980], ["M9", 170.080, 92.980], ["M9", 170.080, 94.980], ["M9", 170.080, 96.980], ["M9", 170.080, 98.980], ["M9", 170.080, 100.980]]
sources.VDD_KV = [["M9", 62.080, 46.980], ["M9", 62.080, 48.980], ["M9", 62.080, 50.980], ["M9", 62.080, 52.980], ["M9", 62.080, 54.980], ["M9", 62.080, 56.980], ["M9", 62.080, 58.980], ["M9", 62.080, 60.980], ["M9", 56.080, 46.980], ["M9", 56.080, 48.980], ["M9", 56.080, 50.980], ["M9", 56.080, 52.980], ["M9", 56.080, 54.980], ["M9", 56.080, 56.980], ["M9", 56.080, 58.980], ["M9", 56.080, 60.980], ["M9", 50.080, 46.980], ["M9", 50.080, 48.980], ["M9", 50.080, 50.980], ["M9", 50.080, 52.980], ["M9", 50.080, 54.980], ["M9", 50.080, 56.980], ["M9", 50.080, 58.980], ["M9", 50.080, 60.980], ["M9", 140.080, 46.980], ["M9", 140.080, 48.980], ["M9", 140.080, 50.980], ["M9", 140.080, 52.980], ["M9", 140.080, 54.980], ["M9", 140.080, 56.980], ["M9", 140.080, 58.980], ["M9", 140.080, 60.980], ["M9", 134.080, 46.980], ["M9", 134.080, 48.980], ["M9", 134.080, 50.980], ["M9", 134.080, 52.980], ["M9", 134.080, 54.980], ["M9", 134.080, 56.980], ["M9", 134.080, 58.980], ["M9", 134.080, 60.980], ["M9", 20.080, 86.980], ["M9", 20.080, 88.980], ["M9", 20.080, 90.980], ["M9", 20.080, 92.980], ["M9", 20.080, 94.980], ["M9", 20.080, 96.980], ["M9", 20.080, 98.980], ["M9", 20.080, 100.980], ["M9", 14.080, 86.980], ["M9", 14.080, 88.980], ["M9", 14.080, 90.980], ["M9", 14.080, 92.980], ["M9", 14.080, 94.980], ["M9", 14.080, 96.980], ["M9", 14.080, 98.980], ["M9", 14.080, 100.980], ["M9", 98.080, 86.980], ["M9", 98.080, 88.980], ["M9", 98.080, 90.980], ["M9", 98.080, 92.980], ["M9", 98.080, 94.980], ["M9", 98.080, 96.980], ["M9", 98.080, 98.980], ["M9", 98.080, 100.980], ["M9", 92.080, 86.980], ["M9", 92.080, 88.980], ["M9", 92.080, 90.980], ["M9", 92.080, 92.980], ["M9", 92.080, 94.980], ["M9", 92.080, 96.980], ["M9", 92.080, 98.980], ["M9", 92.080, 100.980], ["M9", 62.080, 126.980], ["M9", 62.080, 128.980], ["M9", 62.080, 130.980], ["M9", 62.080, 132.980], ["M9", 62.080, 134.980], ["M9", 62.080, 136.980], ["M9", 56.080, 126.980], ["M9", 56.080, 128.980], ["M9", 56.080, 130.980], ["M9", 56.080, 132.980], ["M9", 56.080, 134.980], ["M9", 56.080, 136.980], ["M9", 50.080, 126.980], ["M9", 50.080, 128.980], ["M9", 50.080, 130.980], ["M9", 50.080, 132.980], ["M9", 50.080, 134.980], ["M9", 50.080, 136.980], ["M9", 140.080, 126.980], ["M9", 140.080, 128.980], ["M9", 140.080, 130.980], ["M9", 140.080, 132.980], ["M9", 140.080, 134.980], ["M9", 140.080, 136.980], ["M9", 134.080, 126.980], ["M9", 134.080, 128.980], ["M9", 134.080, 130.980], ["M9", 134.080, 132.980], ["M9", 134.080, 134.980], ["M9", 134.080, 136.980]]
sources.VSS = [["M9", 59.080, 6.980], ["M9", 59.080, 8.980], ["M9", 59.080, 10.980], ["M9", 59.080, 12.980], ["M9", 59.080, 14.980], ["M9", 59.080, 16.980], ["M9", 59.080, 18.980], ["M9", 59.080, 20.980], ["M9", 53.080, 6.980], ["M9", 53.080, 8.980], ["M9", 53.080, 10.980], ["M9", 53.080, 12.980], ["M9", 53.080, 14.980], ["M9", 53.080, 16.980], ["M9", 53.080, 18.980], ["M9", 53.080, 20.980], ["M9", 137.080, 6.980], ["M9", 137.080, 8.980], ["M9", 137.080, 10.980], ["M9", 137.080, 12.980], ["M9", 137.080, 14.980], ["M9", 137.080, 16.980], ["M9", 137.080, 18.980], ["M9", 137.080, 20.980], ["M9", 131.080, 6.980], ["M9", 131.080, 8.980], ["M9", 131.080, 10.980], ["M9", 131.080, 12.980], ["M9", 131.080, 14.980], ["M9", 131.080, 16.980], ["M9", 131.080, 18.980], ["M9", 131.080, 20.980], ["M9", 17.080, 46.980], ["M9", 17.080, 48.980], ["M9", 17.080, 50.980], ["M9", 17.080, 52.980], ["M9", 17.080, 54.980], ["M9", 17.080, 56.980], ["M9", 17.080, 58.980], ["M9", 17.080, 60.980], ["M9", 11.080, 46.980], ["M9", 11.080, 48.980], ["M9", 11.080, 50.980], ["M9", 11.080, 52.980], ["M9", 11.080, 54.980], ["M9", 11.080, 56.980], ["M9", 11.080, 58.980], ["M9", 11.080, 60.980], ["M9", 101.080, 46.980], ["M9", 101.080, 48.980], ["M9", 101.080, 50.980], ["M9", 101.080, 52.980], ["M9", 101.080, 54.980], ["M9", 101.080, 56.980], ["M9", 101.080, 58.980], ["M9", 101.080, 60.980], ["M9", 95.080, 46.980], ["M9", 95.080, 48.980], ["M9", 95.080, 50.980], ["M9", 95.080, 52.980], ["M9", 95.080, 54.980], ["M9", 95.080, 56.980], ["M9", 95.080, 58.980], ["M9", 95.080, 60.980], ["M9", 89.080, 46.980], ["M9", 89.080, 48.980], ["M9", 89.080, 50.980], ["M9", 89.080, 52.980], ["M9", 89.080, 54.980], ["M9", 89.080, 56.980], ["M9", 89.080, 58.980], ["M9", 89.080, 60.980], ["M9", 179.080, 46.980], ["M9", 179.080, 48.980], ["M9", 179.080, 50.980], ["M9", 179.080, 52.980], ["M9", 179.080, 54.980], ["M9", 179.080, 56.980], ["M9", 179.080, 58.980], ["M9", 179.080, 60.980], ["M9", 173.080, 46.980], ["M9", 173.080, 48.980], ["M9", 173.080, 50.980], ["M9", 173.080, 52.980], ["M9", 173.080, 54.980], ["M9", 173.080, 56.980], ["M9", 173.080, 58.980], ["M9", 173.080, 60.980], ["M9", 59.080, 86.980], ["M9", 59.080, 88.980], ["M9", 59.080, 90.980], ["M9", 59.080, 92.980], ["M9", 59.080, 94.980], ["M9", 59.080, 96.980], ["M9", 59.080, 98.980], ["M9", 59.080, 100.980], ["M9", 53.080, 86.980], ["M9", 53.080, 88.980], ["M9", 53.080, 90.980], ["M9", 53.080, 92.980], ["M9", 53.080, 94.980], ["M9", 53.080, 96.980], ["M9", 53.080, 98.980], ["M9", 53.080, 100.980], ["M9", 137.080, 86.980], ["M9", 137.080, 88.980], ["M9", 137.080, 90.980], ["M9", 137.080, 92.980], ["M9", 137.080, 94.980], ["M9", 137.080, 96.980], ["M9", 137.080, 98.980], ["M9", 137.080, 100.980], ["M9", 131.080, 86.980], ["M9", 131.080, 88.980], ["M9", 131.080, 90.980], ["M9", 131.080, 92.980], ["M9", 131.080, 94.980], ["M9", 131.080, 96.980], ["M9", 131.080, 98.980], ["M9", 131.080, 100.980], ["M9", 17.080, 126.980], ["M9", 17.080, 128.980], ["M9", 17.080, 130.980], ["M9", 17.080, 132.980], ["M9", 11.080, 126.980], ["M9", 11.080, 128.980], ["M9", 11.080, 130.980], ["M9", 11.080, 132.980], ["M9", 17.080, 134.980], ["M9", 17.080, 136.980], ["M9", 17.080, 138.980], ["M9", 17.080, 140.980], ["M9", 11.080, 134.980], ["M9", 11.080, 136.980], ["M9", 11.080, 138.980], ["M9", 11.080, 140.980], ["M9", 101.080, 126.980], ["M9", 101.080, 128.980], ["M9", 101.080, 130.980], ["M9", 101.080, 132.980], ["M9", 95.080, 126.980], ["M9", 95.080, 128.980], ["M9", 95.080, 130.980], ["M9", 95.080, 132.980], ["M9", 89.080, 126.980], ["M9", 89.080, 128.980], ["M9", 89.080, 130.980], ["M9", 89.080, 132.980], ["M9", 101.080, 134.980], ["M9", 101.080, 136.980], ["M9", 101.080, 138.980], ["M9", 101.080, 140.980], ["M9", 95.080, 134.980], ["M9", 95.080, 136.980], ["M9", 95.080, 138.980], ["M9", 95.080, 140.980], ["M9", 89.080, 134.980], ["M9", 89.080, 136.980], ["M9", 89.080, 138.980], ["M9", 89.080, 140.980], ["M9", 179.080, 126.980], ["M9", 179.080, 128.980], ["M9", 179.080, 130.980], ["M9", 179.080, 132.980], ["M9", 179.080, 134.980], ["M9", 179.080, 136.980], ["M9", 179.080, 138.980], ["M9", 179.080, 140.980], ["M9", 173.080, 126.980], ["M9", 173.080, 128.980], ["M9", 173.080, 130.980], ["M9", 173.080, 132.980], ["M9", 173.080, 134.980], ["M9", 173.080, 136.980], ["M9", 173.080, 138.980], ["M9", 173.080, 140.980]]

# Written by flow/feed_points.tcl (make feed-points) from the floorplan's M9 straps.
[power]
sources.VDD = [["M9", 18.700, 12.000], ["M9", 18.700, 20.000], ["M9", 18.700, 28.000], ["M9", 18.700, 52.000], ["M9", 18.700, 60.000], ["M9", 18.700, 68.000], ["M9", 18.700, 92.000], ["M9", 18.700, 100.000], ["M9", 18.700, 108.000], ["M9", 18.700, 132.000], ["M9", 18.700, 140.000], ["M9", 18.700, 148.000], ["M9", 18.700, 172.000], ["M9", 18.700, 180.000], ["M9", 18.700, 188.000], ["M9", 18.700, 212.000], ["M9", 18.700, 220.000], ["M9", 18.700, 228.000], ["M9", 58.700, 12.000], ["M9", 58.700, 20.000], ["M9", 58.700, 28.000], ["M9", 58.700, 52.000], ["M9", 58.700, 60.000], ["M9", 58.700, 68.000], ["M9", 58.700, 92.000], ["M9", 58.700, 100.000], ["M9", 58.700, 108.000], ["M9", 58.700, 132.000], ["M9", 58.700, 140.000], ["M9", 58.700, 148.000], ["M9", 58.700, 172.000], ["M9", 58.700, 180.000], ["M9", 58.700, 188.000], ["M9", 58.700, 212.000], ["M9", 58.700, 220.000], ["M9", 58.700, 228.000], ["M9", 98.700, 12.000], ["M9", 98.700, 20.000], ["M9", 98.700, 28.000], ["M9", 98.700, 52.000], ["M9", 98.700, 60.000], ["M9", 98.700, 68.000], ["M9", 98.700, 92.000], ["M9", 98.700, 100.000], ["M9", 98.700, 108.000], ["M9", 98.700, 132.000], ["M9", 98.700, 140.000], ["M9", 98.700, 148.000], ["M9", 98.700, 172.000], ["M9", 98.700, 180.000], ["M9", 98.700, 188.000], ["M9", 98.700, 212.000], ["M9", 98.700, 220.000], ["M9", 98.700, 228.000], ["M9", 138.700, 12.000], ["M9", 138.700, 20.000], ["M9", 138.700, 28.000], ["M9", 138.700, 52.000], ["M9", 138.700, 60.000], ["M9", 138.700, 68.000], ["M9", 138.700, 92.000], ["M9", 138.700, 100.000], ["M9", 138.700, 108.000], ["M9", 138.700, 132.000], ["M9", 138.700, 140.000], ["M9", 138.700, 148.000], ["M9", 138.700, 172.000], ["M9", 138.700, 180.000], ["M9", 138.700, 188.000], ["M9", 138.700, 212.000], ["M9", 138.700, 220.000], ["M9", 138.700, 228.000], ["M9", 178.700, 12.000], ["M9", 178.700, 20.000], ["M9", 178.700, 28.000], ["M9", 178.700, 52.000], ["M9", 178.700, 60.000], ["M9", 178.700, 68.000], ["M9", 178.700, 92.000], ["M9", 178.700, 100.000], ["M9", 178.700, 108.000], ["M9", 178.700, 132.000], ["M9", 178.700, 140.000], ["M9", 178.700, 148.000], ["M9", 178.700, 172.000], ["M9", 178.700, 180.000], ["M9", 178.700, 188.000], ["M9", 178.700, 212.000], ["M9", 178.700, 220.000], ["M9", 178.700, 228.000], ["M9", 218.700, 12.000], ["M9", 218.700, 20.000], ["M9", 218.700, 28.000], ["M9", 218.700, 52.000], ["M9", 218.700, 60.000], ["M9", 218.700, 68.000], ["M9", 218.700, 92.000], ["M9", 218.700, 100.000], ["M9", 218.700, 108.000], ["M9", 218.700, 132.000], ["M9", 218.700, 140.000], ["M9", 218.700, 148.000], ["M9", 218.700, 172.000], ["M9", 218.700, 180.000], ["M9", 218.700, 188.000], ["M9", 218.700, 212.000], ["M9", 218.700, 220.000], ["M9", 218.700, 228.000], ["M9", 258.700, 12.000], ["M9", 258.700, 20.000], ["M9", 258.700, 28.000], ["M9", 258.700, 52.000], ["M9", 258.700, 60.000], ["M9", 258.700, 68.000], ["M9", 258.700, 92.000], ["M9", 258.700, 100.000], ["M9", 258.700, 108.000], ["M9", 258.700, 132.000], ["M9", 258.700, 140.000], ["M9", 258.700, 148.000], ["M9", 258.700, 172.000], ["M9", 258.700, 180.000], ["M9", 258.700, 188.000], ["M9", 258.700, 212.000], ["M9", 258.700, 220.000], ["M9", 258.700, 228.000], ["M9", 298.700, 12.000], ["M9", 298.700, 20.000], ["M9", 298.700, 28.000], ["M9", 298.700, 52.000], ["M9", 298.700, 60.000], ["M9", 298.700, 68.000], ["M9", 298.700, 92.000], ["M9", 298.700, 100.000], ["M9", 298.700, 108.000], ["M9", 298.700, 132.000], ["M9", 298.700, 140.000], ["M9", 298.700, 148.000], ["M9", 298.700, 172.000], ["M9", 298.700, 180.000], ["M9", 298.700, 188.000], ["M9", 298.700, 212.000], ["M9", 298.700, 220.000], ["M9", 298.700, 228.000], ["M9", 338.700, 12.000], ["M9", 338.700, 20.000], ["M9", 338.700, 28.000], ["M9", 338.700, 52.000], ["M9", 338.700, 60.000], ["M9", 338.700, 68.000], ["M9", 338.700, 92.000], ["M9", 338.700, 100.000], ["M9", 338.700, 108.000], ["M9", 338.700, 132.000], ["M9", 338.700, 140.000], ["M9", 338.700, 148.000], ["M9", 378.700, 12.000], ["M9", 378.700, 20.000], ["M9", 378.700, 28.000], ["M9", 378.700, 52.000], ["M9", 378.700, 60.000], ["M9", 378.700, 68.000], ["M9", 378.700, 92.000], ["M9", 378.700, 100.000], ["M9", 378.700, 108.000], ["M9", 378.700, 132.000], ["M9", 378.700, 140.000], ["M9", 378.700, 148.000]]
sources.VSS = [["M9", 41.300, 32.000], ["M9", 41.300, 40.000], ["M9", 41.300, 48.000], ["M9", 41.300, 72.000], ["M9", 41.300, 80.000], ["M9", 41.300, 88.000], ["M9", 41.300, 112.000], ["M9", 41.300, 120.000], ["M9", 41.300, 128.000], ["M9", 41.300, 152.000], ["M9", 41.300, 160.000], ["M9", 41.300, 168.000], ["M9", 41.300, 192.000], ["M9", 41.300, 200.000], ["M9", 41.300, 208.000], ["M9", 41.300, 232.000], ["M9", 41.300, 240.000], ["M9", 81.300, 32.000], ["M9", 81.300, 40.000], ["M9", 81.300, 48.000], ["M9", 81.300, 72.000], ["M9", 81.300, 80.000], ["M9", 81.300, 88.000], ["M9", 81.300, 112.000], ["M9", 81.300, 120.000], ["M9", 81.300, 128.000], ["M9", 81.300, 152.000], ["M9", 81.300, 160.000], ["M9", 81.300, 168.000], ["M9", 81.300, 192.000], ["M9", 81.300, 200.000], ["M9", 81.300, 208.000], ["M9", 81.300, 232.000], ["M9", 81.300, 240.000], ["M9", 121.300, 32.000], ["M9", 121.300, 40.000], ["M9", 121.300, 48.000], ["M9", 121.300, 72.000], ["M9", 121.300, 80.000], ["M9", 121.300, 88.000], ["M9", 121.300, 112.000], ["M9", 121.300, 120.000], ["M9", 121.300, 128.000], ["M9", 121.300, 152.000], ["M9", 121.300, 160.000], ["M9", 121.300, 168.000], ["M9", 121.300, 192.000], ["M9", 121.300, 200.000], ["M9", 121.300, 208.000], ["M9", 121.300, 232.000], ["M9", 121.300, 240.000], ["M9", 161.300, 32.000], ["M9", 161.300, 40.000], ["M9", 161.300, 48.000], ["M9", 161.300, 72.000], ["M9", 161.300, 80.000], ["M9", 161.300, 88.000], ["M9", 161.300, 112.000], ["M9", 161.300, 120.000], ["M9", 161.300, 128.000], ["M9", 161.300, 152.000], ["M9", 161.300, 160.000], ["M9", 161.300, 168.000], ["M9", 161.300, 192.000], ["M9", 161.300, 200.000], ["M9", 161.300, 208.000], ["M9", 161.300, 232.000], ["M9", 161.300, 240.000], ["M9", 201.300, 32.000], ["M9", 201.300, 40.000], ["M9", 201.300, 48.000], ["M9", 201.300, 72.000], ["M9", 201.300, 80.000], ["M9", 201.300, 88.000], ["M9", 201.300, 112.000], ["M9", 201.300, 120.000], ["M9", 201.300, 128.000], ["M9", 201.300, 152.000], ["M9", 201.300, 160.000], ["M9", 201.300, 168.000], ["M9", 201.300, 192.000], ["M9", 201.300, 200.000], ["M9", 201.300, 208.000], ["M9", 201.300, 232.000], ["M9", 201.300, 240.000], ["M9", 241.300, 32.000], ["M9", 241.300, 40.000], ["M9", 241.300, 48.000], ["M9", 241.300, 72.000], ["M9", 241.300, 80.000], ["M9", 241.300, 88.000], ["M9", 241.300, 112.000], ["M9", 241.300, 120.000], ["M9", 241.300, 128.000], ["M9", 241.300, 152.000], ["M9", 241.300, 160.000], ["M9", 241.300, 168.000], ["M9", 241.300, 192.000], ["M9", 241.300, 200.000], ["M9", 241.300, 208.000], ["M9", 241.300, 232.000], ["M9", 241.300, 240.000], ["M9", 281.300, 32.000], ["M9", 281.300, 40.000], ["M9", 281.300, 48.000], ["M9", 281.300, 72.000], ["M9", 281.300, 80.000], ["M9", 281.300, 88.000], ["M9", 281.300, 112.000], ["M9", 281.300, 120.000], ["M9", 281.300, 128.000], ["M9", 281.300, 152.000], ["M9", 281.300, 160.000], ["M9", 281.300, 168.000], ["M9", 281.300, 192.000], ["M9", 281.300, 200.000], ["M9", 281.300, 208.000], ["M9", 281.300, 232.000], ["M9", 281.300, 240.000], ["M9", 321.300, 32.000], ["M9", 321.300, 40.000], ["M9", 321.300, 48.000], ["M9", 321.300, 72.000], ["M9", 321.300, 80.000], ["M9", 321.300, 88.000], ["M9", 321.300, 112.000], ["M9", 321.300, 120.000], ["M9", 321.300, 128.000], ["M9", 321.300, 152.000], ["M9", 321.300, 160.000], ["M9", 361.300, 32.000], ["M9", 361.300, 40.000], ["M9", 361.300, 48.000], ["M9", 361.300, 72.000], ["M9", 361.300, 80.000], ["M9", 361.300, 88.000], ["M9", 361.300, 112.000], ["M9", 361.300, 120.000], ["M9", 361.300, 128.000], ["M9", 361.300, 152.000], ["M9", 361.300, 160.000]]

# Written by flow/feed_points.tcl (make feed-points) from the floorplan's M9 straps.
[power]
sources.VDD = [["M9", 28.652, 12.000], ["M9", 28.652, 20.000], ["M9", 28.652, 28.000], ["M9", 28.652, 52.000], ["M9", 28.652, 60.000], ["M9", 28.652, 68.000], ["M9", 28.652, 92.000], ["M9", 28.652, 100.000], ["M9", 28.652, 108.000], ["M9", 28.652, 132.000], ["M9", 28.652, 140.000], ["M9", 28.652, 148.000], ["M9", 28.652, 172.000], ["M9", 28.652, 180.000], ["M9", 28.652, 188.000], ["M9", 28.652, 212.000], ["M9", 28.652, 220.000], ["M9", 28.652, 228.000], ["M9", 68.652, 12.000], ["M9", 68.652, 20.000], ["M9", 68.652, 28.000], ["M9", 68.652, 52.000], ["M9", 68.652, 60.000], ["M9", 68.652, 68.000], ["M9", 68.652, 92.000], ["M9", 68.652, 100.000], ["M9", 68.652, 108.000], ["M9", 68.652, 132.000], ["M9", 68.652, 140.000], ["M9", 68.652, 148.000], ["M9", 68.652, 172.000], ["M9", 68.652, 180.000], ["M9", 68.652, 188.000], ["M9", 68.652, 212.000], ["M9", 68.652, 220.000], ["M9", 68.652, 228.000], ["M9", 108.652, 12.000], ["M9", 108.652, 20.000], ["M9", 108.652, 28.000], ["M9", 108.652, 52.000], ["M9", 108.652, 60.000], ["M9", 108.652, 68.000], ["M9", 108.652, 92.000], ["M9", 108.652, 100.000], ["M9", 108.652, 108.000], ["M9", 108.652, 132.000], ["M9", 108.652, 140.000], ["M9", 108.652, 148.000], ["M9", 108.652, 172.000], ["M9", 108.652, 180.000], ["M9", 108.652, 188.000], ["M9", 108.652, 212.000], ["M9", 108.652, 220.000], ["M9", 108.652, 228.000], ["M9", 148.652, 12.000], ["M9", 148.652, 20.000], ["M9", 148.652, 28.000], ["M9", 148.652, 52.000], ["M9", 148.652, 60.000], ["M9", 148.652, 68.000], ["M9", 148.652, 92.000], ["M9", 148.652, 100.000], ["M9", 148.652, 108.000], ["M9", 148.652, 132.000], ["M9", 148.652, 140.000], ["M9", 148.652, 148.000], ["M9", 148.652, 172.000], ["M9", 148.652, 180.000], ["M9", 148.652, 188.000], ["M9", 148.652, 212.000], ["M9", 148.652, 220.000], ["M9", 148.652, 228.000], ["M9", 188.652, 12.000], ["M9", 188.652, 20.000], ["M9", 188.652, 28.000], ["M9", 188.652, 52.000], ["M9", 188.652, 60.000], ["M9", 188.652, 68.000], ["M9", 188.652, 92.000], ["M9", 188.652, 100.000], ["M9", 188.652, 108.000], ["M9", 188.652, 132.000], ["M9", 188.652, 140.000], ["M9", 188.652, 148.000], ["M9", 188.652, 172.000], ["M9", 188.652, 180.000], ["M9", 188.652, 188.000], ["M9", 188.652, 212.000], ["M9", 188.652, 220.000], ["M9", 188.652, 228.000], ["M9", 228.652, 12.000], ["M9", 228.652, 20.000], ["M9", 228.652, 28.000], ["M9", 228.652, 52.000], ["M9", 228.652, 60.000], ["M9", 228.652, 68.000], ["M9", 228.652, 92.000], ["M9", 228.652, 100.000], ["M9", 228.652, 108.000], ["M9", 228.652, 132.000], ["M9", 228.652, 140.000], ["M9", 228.652, 148.000], ["M9", 228.652, 172.000], ["M9", 228.652, 180.000], ["M9", 228.652, 188.000], ["M9", 228.652, 212.000], ["M9", 228.652, 220.000], ["M9", 228.652, 228.000], ["M9", 268.652, 12.000], ["M9", 268.652, 20.000], ["M9", 268.652, 28.000], ["M9", 268.652, 52.000], ["M9", 268.652, 60.000], ["M9", 268.652, 68.000], ["M9", 268.652, 92.000], ["M9", 268.652, 100.000], ["M9", 268.652, 108.000], ["M9", 268.652, 132.000], ["M9", 268.652, 140.000], ["M9", 268.652, 148.000], ["M9", 268.652, 172.000], ["M9", 268.652, 180.000], ["M9", 268.652, 188.000], ["M9", 268.652, 212.000], ["M9", 268.652, 220.000], ["M9", 268.652, 228.000], ["M9", 308.652, 12.000], ["M9", 308.652, 20.000], ["M9", 308.652, 28.000], ["M9", 308.652, 52.000], ["M9", 308.652, 60.000], ["M9", 308.652, 68.000], ["M9", 308.652, 92.000], ["M9", 308.652, 100.000], ["M9", 308.652, 108.000], ["M9", 308.652, 132.000], ["M9", 308.652, 140.000], ["M9", 308.652, 148.000], ["M9", 348.652, 12.000], ["M9", 348.652, 20.000], ["M9", 348.652, 28.000], ["M9", 348.652, 52.000], ["M9", 348.652, 60.000], ["M9", 348.652, 68.000], ["M9", 348.652, 92.000], ["M9", 348.652, 100.000], ["M9", 348.652, 108.000], ["M9", 348.652, 132.000], ["M9", 348.652, 140.000], ["M9", 348.652, 148.000]]
sources.VSS = [["M9", 46.052, 32.000], ["M9", 46.052, 40.000], ["M9", 46.052, 48.000], ["M9", 46.052, 72.000], ["M9", 46.052, 80.000], ["M9", 46.052, 88.000], ["M9", 46.052, 112.000], ["M9", 46.052, 120.000], ["M9", 46.052, 128.000], ["M9", 46.052, 152.000], ["M9", 46.052, 160.000], ["M9", 46.052, 168.000], ["M9", 46.052, 192.000], ["M9", 46.052, 200.000], ["M9", 46.052, 208.000], ["M9", 46.052, 232.000], ["M9", 86.052, 32.000], ["M9", 86.052, 40.000], ["M9", 86.052, 48.000], ["M9", 86.052, 72.000], ["M9", 86.052, 80.000], ["M9", 86.052, 88.000], ["M9", 86.052, 112.000], ["M9", 86.052, 120.000], ["M9", 86.052, 128.000], ["M9", 86.052, 152.000], ["M9", 86.052, 160.000], ["M9", 86.052, 168.000], ["M9", 86.052, 192.000], ["M9", 86.052, 200.000], ["M9", 86.052, 208.000], ["M9", 86.052, 232.000], ["M9", 126.052, 32.000], ["M9", 126.052, 40.000], ["M9", 126.052, 48.000], ["M9", 126.052, 72.000], ["M9", 126.052, 80.000], ["M9", 126.052, 88.000], ["M9", 126.052, 112.000], ["M9", 126.052, 120.000], ["M9", 126.052, 128.000], ["M9", 126.052, 152.000], ["M9", 126.052, 160.000], ["M9", 126.052, 168.000], ["M9", 126.052, 192.000], ["M9", 126.052, 200.000], ["M9", 126.052, 208.000], ["M9", 126.052, 232.000], ["M9", 166.052, 32.000], ["M9", 166.052, 40.000], ["M9", 166.052, 48.000], ["M9", 166.052, 72.000], ["M9", 166.052, 80.000], ["M9", 166.052, 88.000], ["M9", 166.052, 112.000], ["M9", 166.052, 120.000], ["M9", 166.052, 128.000], ["M9", 166.052, 152.000], ["M9", 166.052, 160.000], ["M9", 166.052, 168.000], ["M9", 166.052, 192.000], ["M9", 166.052, 200.000], ["M9", 166.052, 208.000], ["M9", 166.052, 232.000], ["M9", 206.052, 32.000], ["M9", 206.052, 40.000], ["M9", 206.052, 48.000], ["M9", 206.052, 72.000], ["M9", 206.052, 80.000], ["M9", 206.052, 88.000], ["M9", 206.052, 112.000], ["M9", 206.052, 120.000], ["M9", 206.052, 128.000], ["M9", 206.052, 152.000], ["M9", 206.052, 160.000], ["M9", 206.052, 168.000], ["M9", 206.052, 192.000], ["M9", 206.052, 200.000], ["M9", 206.052, 208.000], ["M9", 206.052, 232.000], ["M9", 246.052, 32.000], ["M9", 246.052, 40.000], ["M9", 246.052, 48.000], ["M9", 246.052, 72.000], ["M9", 246.052, 80.000], ["M9", 246.052, 88.000], ["M9", 246.052, 112.000], ["M9", 246.052, 120.000], ["M9", 246.052, 128.000], ["M9", 246.052, 152.000], ["M9", 246.052, 160.000], ["M9", 246.052, 168.000], ["M9", 246.052, 192.000], ["M9", 246.052, 200.000], ["M9", 246.052, 208.000], ["M9", 246.052, 232.000], ["M9", 286.052, 32.000], ["M9", 286.052, 40.000], ["M9", 286.052, 48.000], ["M9", 286.052, 72.000], ["M9", 286.052, 80.000], ["M9", 286.052, 88.000], ["M9", 286.052, 112.000], ["M9", 286.052, 120.000], ["M9", 286.052, 128.000], ["M9", 286.052, 152.000], ["M9", 286.052, 160.000], ["M9", 286.052, 168.000], ["M9", 286.052, 192.000], ["M9", 286.052, 200.000], ["M9", 286.052, 208.000], ["M9", 286.052, 232.000], ["M9", 326.052, 32.000], ["M9", 326.052, 40.000], ["M9", 326.052, 48.000], ["M9", 326.052, 72.000], ["M9", 326.052, 80.000], ["M9", 326.052, 88.000], ["M9", 326.052, 112.000], ["M9", 326.052, 120.000], ["M9", 326.052, 128.000], ["M9", 326.052, 152.000], ["M9", 366.052, 32.000], ["M9", 366.052, 40.000], ["M9", 366.052, 48.000], ["M9", 366.052, 72.000], ["M9", 366.052, 80.000], ["M9", 366.052, 88.000], ["M9", 366.052, 112.000], ["M9", 366.052, 120.000], ["M9", 366.052, 128.000], ["M9", 366.052, 152.000]]

# ============================================================================
# sgx_top.bumps.toml : feed points under the bump map at (0, 0) um
# ============================================================================
# Written by scripts/bump_map.py from the M9 straps of the top's DEF.
[power]
sources.VDD = [
  ["M9", 19.632, 19.000],
  ["M9", 19.632, 23.000],
  ["M9", 19.632, 27.000],
  ["M9", 19.632, 31.000],
  ["M9", 19.632, 119.000],
  ["M9", 19.632, 123.000],
  ["M9", 19.632, 127.000],
  ["M9", 19.632, 131.000],
  ["M9", 24.832, 19.000],
  ["M9", 24.832, 23.000],
  ["M9", 24.832, 27.000],
  ["M9", 24.832, 31.000],
  ["M9", 24.832, 119.000],
  ["M9", 24.832, 123.000],
  ["M9", 24.832, 127.000],
  ["M9", 24.832, 131.000],
  ["M9", 30.032, 19.000],
  ["M9", 30.032, 23.000],
  ["M9", 30.032, 27.000],
  ["M9", 30.032, 31.000],
  ["M9", 30.032, 119.000],
  ["M9", 30.032, 123.000],
  ["M9", 30.032, 127.000],
  ["M9", 30.032, 131.000],
  ["M9", 71.632, 69.000],
  ["M9", 71.632, 73.000],
  ["M9", 71.632, 77.000],
  ["M9", 71.632, 81.000],
  ["M9", 76.832, 69.000],
  ["M9", 76.832, 73.000],
  ["M9", 76.832, 77.000],
  ["M9", 76.832, 81.000],
  ["M9", 82.032, 69.000],
  ["M9", 82.032, 73.000],
  ["M9", 82.032, 77.000],
  ["M9", 82.032, 81.000],
  ["M9", 118.432, 19.000],
  ["M9", 118.432, 23.000],
  ["M9", 118.432, 27.000],
  ["M9", 118.432, 31.000],
  ["M9", 118.432, 119.000],
  ["M9", 118.432, 123.000],
  ["M9", 118.432, 127.000],
  ["M9", 118.432, 131.000],
  ["M9", 123.632, 19.000],
  ["M9", 123.632, 23.000],
  ["M9", 123.632, 27.000],
  ["M9", 123.632, 31.000],
  ["M9", 123.632, 119.000],
  ["M9", 123.632, 123.000],
  ["M9", 123.632, 127.000],
  ["M9", 123.632, 131.000],
  ["M9", 128.832, 19.000],
  ["M9", 128.832, 23.000],
  ["M9", 128.832, 27.000],
  ["M9", 128.832, 31.000],
  ["M9", 128.832, 119.000],
  ["M9", 128.832, 123.000],
  ["M9", 128.832, 127.000],
  ["M9", 128.832, 131.000],
  ["M9", 170.432, 69.000],
  ["M9", 170.432, 73.000],
  ["M9", 170.432, 77.000],
  ["M9", 170.432, 81.000],
  ["M9", 175.632, 69.000],
  ["M9", 175.632, 73.000],
  ["M9", 175.632, 77.000],
  ["M9", 175.632, 81.000],
  ["M9", 180.832, 69.000],
  ["M9", 180.832, 73.000],
  ["M9", 180.832, 77.000],
  ["M9", 180.832, 81.000],
  ["M9", 217.232, 19.000],
  ["M9", 217.232, 23.000],
  ["M9", 217.232, 27.000],
  ["M9", 217.232, 31.000],
  ["M9", 217.232, 119.000],
  ["M9", 217.232, 123.000],
  ["M9", 217.232, 127.000],
  ["M9", 217.232, 131.000],
  ["M9", 222.432, 19.000],
  ["M9", 222.432, 23.000],
  ["M9", 222.432, 27.000],
  ["M9", 222.432, 31.000],
  ["M9", 222.432, 119.000],
  ["M9", 222.432, 123.000],
  ["M9", 222.432, 127.000],
  ["M9", 222.432, 131.000],
  ["M9", 227.632, 19.000],
  ["M9", 227.632, 23.000],
  ["M9", 227.632, 27.000],
  ["M9", 227.632, 31.000],
  ["M9", 227.632, 119.000],
  ["M9", 227.632, 123.000],
  ["M9", 227.632, 127.000],
  ["M9", 227.632, 131.000],
  ["M9", 232.832, 19.000],
  ["M9", 232.832, 23.000],
  ["M9", 232.832, 27.000],
  ["M9", 232.832, 31.000],
  ["M9", 232.832, 119.000],
  ["M9", 232.832, 123.000],
  ["M9", 232.832, 127.000],
  ["M9", 232.832, 131.000],
  ["M9", 269.232, 69.000],
  ["M9", 269.232, 73.000],
  ["M9", 269.232, 77.000],
  ["M9", 269.232, 81.000],
  ["M9", 274.432, 69.000],
  ["M9", 274.432, 73.000],
  ["M9", 274.432, 77.000],
  ["M9", 274.432, 81.000],
  ["M9", 279.632, 69.000],
  ["M9", 279.632, 73.000],
  ["M9", 279.632, 77.000],
  ["M9", 279.632, 81.000],
  ["M9", 321.232, 19.000],
  ["M9", 321.232, 23.000],
  ["M9", 321.232, 27.000],
  ["M9", 321.232, 31.000],
  ["M9", 321.232, 119.000],
  ["M9", 321.232, 123.000],
  ["M9", 321.232, 127.000],
  ["M9", 321.232, 131.000],
  ["M9", 326.432, 19.000],
  ["M9", 326.432, 23.000],
  ["M9", 326.432, 27.000],
  ["M9", 326.432, 31.000],
  ["M9", 326.432, 119.000],
  ["M9", 326.432, 123.000],
  ["M9", 326.432, 127.000],
  ["M9", 326.432, 131.000],
  ["M9", 331.632, 19.000],
  ["M9", 331.632, 23.000],
  ["M9", 331.632, 27.000],
  ["M9", 331.632, 31.000],
  ["M9", 331.632, 119.000],
  ["M9", 331.632, 123.000],
  ["M9", 331.632, 127.000],
  ["M9", 331.632, 131.000],
  ["M9", 368.032, 69.000],
  ["M9", 368.032, 73.000],
  ["M9", 368.032, 77.000],
  ["M9", 368.032, 81.000],
  ["M9", 373.232, 69.000],
  ["M9", 373.232, 73.000],
  ["M9", 373.232, 77.000],
  ["M9", 373.232, 81.000],
  ["M9", 378.432, 69.000],
  ["M9", 378.432, 73.000],
  ["M9", 378.432, 77.000],
  ["M9", 378.432, 81.000],
  ["M9", 420.032, 19.000],
  ["M9", 420.032, 23.000],
  ["M9", 420.032, 27.000],
  ["M9", 420.032, 31.000],
  ["M9", 420.032, 119.000],
  ["M9", 420.032, 123.000],
  ["M9", 420.032, 127.000],
  ["M9", 420.032, 131.000],
  ["M9", 425.232, 19.000],
  ["M9", 425.232, 23.000],
  ["M9", 425.232, 27.000],
  ["M9", 425.232, 31.000],
  ["M9", 425.232, 119.000],
  ["M9", 425.232, 123.000],
  ["M9", 425.232, 127.000],
  ["M9", 425.232, 131.000],
  ["M9", 430.432, 19.000],
  ["M9", 430.432, 23.000],
  ["M9", 430.432, 27.000],
  ["M9", 430.432, 31.000],
  ["M9", 430.432, 119.000],
  ["M9", 430.432, 123.000],
  ["M9", 430.432, 127.000],
  ["M9", 430.432, 131.000],
  ["M9", 472.032, 69.000],
  ["M9", 472.032, 73.000],
  ["M9", 472.032, 77.000],
  ["M9", 472.032, 81.000],
  ["M9", 477.232, 69.000],
  ["M9", 477.232, 73.000],
  ["M9", 477.232, 77.000],
  ["M9", 477.232, 81.000],
  ["M9", 482.432, 69.000],
  ["M9", 482.432, 73.000],
  ["M9", 482.432, 77.000],
  ["M9", 482.432, 81.000],
  ["M9", 518.832, 19.000],
  ["M9", 518.832, 23.000],
  ["M9", 518.832, 27.000],
  ["M9", 518.832, 31.000],
  ["M9", 518.832, 119.000],
  ["M9", 518.832, 123.000],
  ["M9", 518.832, 127.000],
  ["M9", 518.832, 131.000],
  ["M9", 524.032, 19.000],
  ["M9", 524.032, 23.000],
  ["M9", 524.032, 27.000],
  ["M9", 524.032, 31.000],
  ["M9", 524.032, 119.000],
  ["M9", 524.032, 123.000],
  ["M9", 524.032, 127.000],
  ["M9", 524.032, 131.000],
  ["M9", 529.232, 19.000],
  ["M9", 529.232, 23.000],
  ["M9", 529.232, 27.000],
  ["M9", 529.232, 31.000],
  ["M9", 529.232, 119.000],
  ["M9", 529.232, 123.000],
  ["M9", 529.232, 127.000],
  ["M9", 529.232, 131.000],
  ["M9", 570.832, 69.000],
  ["M9", 570.832, 73.000],
  ["M9", 570.832, 77.000],
  ["M9", 570.832, 81.000],
  ["M9", 576.032, 69.000],
  ["M9", 576.032, 73.000],
  ["M9", 576.032, 77.000],
  ["M9", 576.032, 81.000],
  ["M9", 581.232, 69.000],
  ["M9", 581.232, 73.000],
  ["M9", 581.232, 77.000],
  ["M9", 581.232, 81.000],
  ["M9", 617.632, 19.000],
  ["M9", 617.632, 23.000],
  ["M9", 617.632, 27.000],
  ["M9", 617.632, 31.000],
  ["M9", 617.632, 119.000],
  ["M9", 617.632, 123.000],
  ["M9", 617.632, 127.000],
  ["M9", 617.632, 131.000],
  ["M9", 622.832, 19.000],
  ["M9", 622.832, 23.000],
  ["M9", 622.832, 27.000],
  ["M9", 622.832, 31.000],
  ["M9", 622.832, 119.000],
  ["M9", 622.832, 123.000],
  ["M9", 622.832, 127.000],
  ["M9", 622.832, 131.000],
  ["M9", 628.032, 19.000],
  ["M9", 628.032, 23.000],
  ["M9", 628.032, 27.000],
  ["M9", 628.032, 31.000],
  ["M9", 628.032, 119.000],
  ["M9", 628.032, 123.000],
  ["M9", 628.032, 127.000],
  ["M9", 628.032, 131.000],
  ["M9", 669.632, 69.000],
  ["M9", 669.632, 73.000],
  ["M9", 669.632, 77.000],
  ["M9", 669.632, 81.000],
  ["M9", 674.832, 69.000],
  ["M9", 674.832, 73.000],
  ["M9", 674.832, 77.000],
  ["M9", 674.832, 81.000],
  ["M9", 680.032, 69.000],
  ["M9", 680.032, 73.000],
  ["M9", 680.032, 77.000],
  ["M9", 680.032, 81.000],
  ["M9", 721.632, 19.000],
  ["M9", 721.632, 23.000],
  ["M9", 721.632, 27.000],
  ["M9", 721.632, 31.000],
  ["M9", 721.632, 119.000],
  ["M9", 721.632, 123.000],
  ["M9", 721.632, 127.000],
  ["M9", 721.632, 131.000],
  ["M9", 726.832, 19.000],
  ["M9", 726.832, 23.000],
  ["M9", 726.832, 27.000],
  ["M9", 726.832, 31.000],
  ["M9", 726.832, 119.000],
  ["M9", 726.832, 123.000],
  ["M9", 726.832, 127.000],
  ["M9", 726.832, 131.000],
  ["M9", 732.032, 19.000],
  ["M9", 732.032, 23.000],
  ["M9", 732.032, 27.000],
  ["M9", 732.032, 31.000],
  ["M9", 732.032, 119.000],
  ["M9", 732.032, 123.000],
  ["M9", 732.032, 127.000],
  ["M9", 732.032, 131.000],
  ["M9", 768.432, 69.000],
  ["M9", 768.432, 73.000],
  ["M9", 768.432, 77.000],
  ["M9", 768.432, 81.000],
  ["M9", 773.632, 69.000],
  ["M9", 773.632, 73.000],
  ["M9", 773.632, 77.000],
  ["M9", 773.632, 81.000],
  ["M9", 778.832, 69.000],
  ["M9", 778.832, 73.000],
  ["M9", 778.832, 77.000],
  ["M9", 778.832, 81.000],
  ["M9", 820.432, 19.000],
  ["M9", 820.432, 23.000],
  ["M9", 820.432, 27.000],
  ["M9", 820.432, 31.000],
  ["M9", 820.432, 119.000],
  ["M9", 820.432, 123.000],
  ["M9", 820.432, 127.000],
  ["M9", 820.432, 131.000],
  ["M9", 825.632, 19.000],
  ["M9", 825.632, 23.000],
  ["M9", 825.632, 27.000],
  ["M9", 825.632, 31.000],
  ["M9", 825.632, 119.000],
  ["M9", 825.632, 123.000],
  ["M9", 825.632, 127.000],
  ["M9", 825.632, 131.000],
  ["M9", 830.832, 19.000],
  ["M9", 830.832, 23.000],
  ["M9", 830.832, 27.000],
  ["M9", 830.832, 31.000],
  ["M9", 830.832, 119.000],
  ["M9", 830.832, 123.000],
  ["M9", 830.832, 127.000],
  ["M9", 830.832, 131.000],
  ["M9", 867.232, 69.000],
  ["M9", 867.232, 73.000],
  ["M9", 867.232, 77.000],
  ["M9", 867.232, 81.000],
  ["M9", 872.432, 69.000],
  ["M9", 872.432, 73.000],
  ["M9", 872.432, 77.000],
  ["M9", 872.432, 81.000],
  ["M9", 877.632, 69.000],
  ["M9", 877.632, 73.000],
  ["M9", 877.632, 77.000],
  ["M9", 877.632, 81.000],
  ["M9", 882.832, 69.000],
  ["M9", 882.832, 73.000],
  ["M9", 882.832, 77.000],
  ["M9", 882.832, 81.000],
  ["M9", 919.232, 19.000],
  ["M9", 919.232, 23.000],
  ["M9", 919.232, 27.000],
  ["M9", 919.232, 31.000],
  ["M9", 919.232, 119.000],
  ["M9", 919.232, 123.000],
  ["M9", 919.232, 127.000],
  ["M9", 919.232, 131.000],
  ["M9", 924.432, 19.000],
  ["M9", 924.432, 23.000],
  ["M9", 924.432, 27.000],
  ["M9", 924.432, 31.000],
  ["M9", 924.432, 119.000],
  ["M9", 924.432, 123.000],
  ["M9", 924.432, 127.000],
  ["M9", 924.432, 131.000],
  ["M9", 929.632, 19.000],
  ["M9", 929.632, 23.000],
  ["M9", 929.632, 27.000],
  ["M9", 929.632, 31.000],
  ["M9", 929.632, 119.000],
  ["M9", 929.632, 123.000],
  ["M9", 929.632, 127.000],
  ["M9", 929.632, 131.000],
  ["M9", 971.232, 69.000],
  ["M9", 971.232, 73.000],
  ["M9", 971.232, 77.000],
  ["M9", 971.232, 81.000],
  ["M9", 976.432, 69.000],
  ["M9", 976.432, 73.000],
  ["M9", 976.432, 77.000],
  ["M9", 976.432, 81.000],
  ["M9", 981.632, 69.000],
  ["M9", 981.632, 73.000],
  ["M9", 981.632, 77.000],
  ["M9", 981.632, 81.000],
  ["M9", 1018.032, 19.000],
  ["M9", 1018.032, 23.000],
  ["M9", 1018.032, 27.000],
  ["M9", 1018.032, 31.000],
  ["M9", 1018.032, 119.000],
  ["M9", 1018.032, 123.000],
  ["M9", 1018.032, 127.000],
  ["M9", 1018.032, 131.000],
  ["M9", 1023.232, 19.000],
  ["M9", 1023.232, 23.000],
  ["M9", 1023.232, 27.000],
  ["M9", 1023.232, 31.000],
  ["M9", 1023.232, 119.000],
  ["M9", 1023.232, 123.000],
  ["M9", 1023.232, 127.000],
  ["M9", 1023.232, 131.000],
  ["M9", 1028.432, 19.000],
  ["M9", 1028.432, 23.000],
  ["M9", 1028.432, 27.000],
  ["M9", 1028.432, 31.000],
  ["M9", 1028.432, 119.000],
  ["M9", 1028.432, 123.000],
  ["M9", 1028.432, 127.000],
  ["M9", 1028.432, 131.000],
  ["M9", 1070.032, 69.000],
  ["M9", 1070.032, 73.000],
  ["M9", 1070.032, 77.000],
  ["M9", 1070.032, 81.000]
]
sources.VSS = [
  ["M9", 17.032, 69.000],
  ["M9", 17.032, 73.000],
  ["M9", 17.032, 77.000],
  ["M9", 17.032, 81.000],
  ["M9", 22.232, 69.000],
  ["M9", 22.232, 73.000],
  ["M9", 22.232, 77.000],
  ["M9", 22.232, 81.000],
  ["M9", 27.432, 69.000],
  ["M9", 27.432, 73.000],
  ["M9", 27.432, 77.000],
  ["M9", 27.432, 81.000],
  ["M9", 32.632, 69.000],
  ["M9", 32.632, 73.000],
  ["M9", 32.632, 77.000],
  ["M9", 32.632, 81.000],
  ["M9", 69.032, 19.000],
  ["M9", 69.032, 23.000],
  ["M9", 69.032, 27.000],
  ["M9", 69.032, 31.000],
  ["M9", 69.032, 119.000],
  ["M9", 69.032, 123.000],
  ["M9", 69.032, 127.000],
  ["M9", 69.032, 131.000],
  ["M9", 74.232, 19.000],
  ["M9", 74.232, 23.000],
  ["M9", 74.232, 27.000],
  ["M9", 74.232, 31.000],
  ["M9", 74.232, 119.000],
  ["M9", 74.232, 123.000],
  ["M9", 74.232, 127.000],
  ["M9", 74.232, 131.000],
  ["M9", 79.432, 19.000],
  ["M9", 79.432, 23.000],
  ["M9", 79.432, 27.000],
  ["M9", 79.432, 31.000],
  ["M9", 79.432, 119.000],
  ["M9", 79.432, 123.000],
  ["M9", 79.432, 127.000],
  ["M9", 79.432, 131.000],
  ["M9", 121.032, 69.000],
  ["M9", 121.032, 73.000],
  ["M9", 121.032, 77.000],
  ["M9", 121.032, 81.000],
  ["M9", 126.232, 69.000],
  ["M9", 126.232, 73.000],
  ["M9", 126.232, 77.000],
  ["M9", 126.232, 81.000],
  ["M9", 131.432, 69.000],
  ["M9", 131.432, 73.000],
  ["M9", 131.432, 77.000],
  ["M9", 131.432, 81.000],
  ["M9", 167.832, 19.000],
  ["M9", 167.832, 23.000],
  ["M9", 167.832, 27.000],
  ["M9", 167.832, 31.000],
  ["M9", 167.832, 119.000],
  ["M9", 167.832, 123.000],
  ["M9", 167.832, 127.000],
  ["M9", 167.832, 131.000],
  ["M9", 173.032, 19.000],
  ["M9", 173.032, 23.000],
  ["M9", 173.032, 27.000],
  ["M9", 173.032, 31.000],
  ["M9", 173.032, 119.000],
  ["M9", 173.032, 123.000],
  ["M9", 173.032, 127.000],
  ["M9", 173.032, 131.000],
  ["M9", 178.232, 19.000],
  ["M9", 178.232, 23.000],
  ["M9", 178.232, 27.000],
  ["M9", 178.232, 31.000],
  ["M9", 178.232, 119.000],
  ["M9", 178.232, 123.000],
  ["M9", 178.232, 127.000],
  ["M9", 178.232, 131.000],
  ["M9", 219.832, 69.000],
  ["M9", 219.832, 73.000],
  ["M9", 219.832, 77.000],
  ["M9", 219.832, 81.000],
  ["M9", 225.032, 69.000],
  ["M9", 225.032, 73.000],
  ["M9", 225.032, 77.000],
  ["M9", 225.032, 81.000],
  ["M9", 230.232, 69.000],
  ["M9", 230.232, 73.000],
  ["M9", 230.232, 77.000],
  ["M9", 230.232, 81.000],
  ["M9", 271.832, 19.000],
  ["M9", 271.832, 23.000],
  ["M9", 271.832, 27.000],
  ["M9", 271.832, 31.000],
  ["M9", 271.832, 119.000],
  ["M9", 271.832, 123.000],
  ["M9", 271.832, 127.000],
  ["M9", 271.832, 131.000],
  ["M9", 277.032, 19.000],
  ["M9", 277.032, 23.000],
  ["M9", 277.032, 27.000],
  ["M9", 277.032, 31.000],
  ["M9", 277.032, 119.000],
  ["M9", 277.032, 123.000],
  ["M9", 277.032, 127.000],
  ["M9", 277.032, 131.000],
  ["M9", 282.232, 19.000],
  ["M9", 282.232, 23.000],
  ["M9", 282.232, 27.000],
  ["M9", 282.232, 31.000],
  ["M9", 282.232, 119.000],
  ["M9", 282.232, 123.000],
  ["M9", 282.232, 127.000],
  ["M9", 282.232, 131.000],
  ["M9", 318.632, 69.000],
  ["M9", 318.632, 73.000],
  ["M9", 318.632, 77.000],
  ["M9", 318.632, 81.000],
  ["M9", 323.832, 69.000],
  ["M9", 323.832, 73.000],
  ["M9", 323.832, 77.000],
  ["M9", 323.832, 81.000],
  ["M9", 329.032, 69.000],
  ["M9", 329.032, 73.000],
  ["M9", 329.032, 77.000],
  ["M9", 329.032, 81.000],
  ["M9", 370.632, 19.000],
  ["M9", 370.632, 23.000],
  ["M9", 370.632, 27.000],
  ["M9", 370.632, 31.000],
  ["M9", 370.632, 119.000],
  ["M9", 370.632, 123.000],
  ["M9", 370.632, 127.000],
  ["M9", 370.632, 131.000],
  ["M9", 375.832, 19.000],
  ["M9", 375.832, 23.000],
  ["M9", 375.832, 27.000],
  ["M9", 375.832, 31.000],
  ["M9", 375.832, 119.000],
  ["M9", 375.832, 123.000],
  ["M9", 375.832, 127.000],
  ["M9", 375.832, 131.000],
  ["M9", 381.032, 19.000],
  ["M9", 381.032, 23.000],
  ["M9", 381.032, 27.000],
  ["M9", 381.032, 31.000],
  ["M9", 381.032, 119.000],
  ["M9", 381.032, 123.000],
  ["M9", 381.032, 127.000],
  ["M9", 381.032, 131.000],
  ["M9", 417.432, 69.000],
  ["M9", 417.432, 73.000],
  ["M9", 417.432, 77.000],
  ["M9", 417.432, 81.000],
  ["M9", 422.632, 69.000],
  ["M9", 422.632, 73.000],
  ["M9", 422.632, 77.000],
  ["M9", 422.632, 81.000],
  ["M9", 427.832, 69.000],
  ["M9", 427.832, 73.000],
  ["M9", 427.832, 77.000],
  ["M9", 427.832, 81.000],
  ["M9", 469.432, 19.000],
  ["M9", 469.432, 23.000],
  ["M9", 469.432, 27.000],
  ["M9", 469.432, 31.000],
  ["M9", 469.432, 119.000],
  ["M9", 469.432, 123.000],
  ["M9", 469.432, 127.000],
  ["M9", 469.432, 131.000],
  ["M9", 474.632, 19.000],
  ["M9", 474.632, 23.000],
  ["M9", 474.632, 27.000],
  ["M9", 474.632, 31.000],
  ["M9", 474.632, 119.000],
  ["M9", 474.632, 123.000],
  ["M9", 474.632, 127.000],
  ["M9", 474.632, 131.000],
  ["M9", 479.832, 19.000],
  ["M9", 479.832, 23.000],
  ["M9", 479.832, 27.000],
  ["M9", 479.832, 31.000],
  ["M9", 479.832, 119.000],
  ["M9", 479.832, 123.000],
  ["M9", 479.832, 127.000],
  ["M9", 479.832, 131.000],
  ["M9", 521.432, 69.000],
  ["M9", 521.432, 73.000],
  ["M9", 521.432, 77.000],
  ["M9", 521.432, 81.000],
  ["M9", 526.632, 69.000],
  ["M9", 526.632, 73.000],
  ["M9", 526.632, 77.000],
  ["M9", 526.632, 81.000],
  ["M9", 531.832, 69.000],
  ["M9", 531.832, 73.000],
  ["M9", 531.832, 77.000],
  ["M9", 531.832, 81.000],
  ["M9", 568.232, 19.000],
  ["M9", 568.232, 23.000],
  ["M9", 568.232, 27.000],
  ["M9", 568.232, 31.000],
  ["M9", 568.232, 119.000],
  ["M9", 568.232, 123.000],
  ["M9", 568.232, 127.000],
  ["M9", 568.232, 131.000],
  ["M9", 573.432, 19.000],
  ["M9", 573.432, 23.000],
  ["M9", 573.432, 27.000],
  ["M9", 573.432, 31.000],
  ["M9", 573.432, 119.000],
  ["M9", 573.432, 123.000],
  ["M9", 573.432, 127.000],
  ["M9", 573.432, 131.000],
  ["M9", 578.632, 19.000],
  ["M9", 578.632, 23.000],
  ["M9", 578.632, 27.000],
  ["M9", 578.632, 31.000],
  ["M9", 578.632, 119.000],
  ["M9", 578.632, 123.000],
  ["M9", 578.632, 127.000],
  ["M9", 578.632, 131.000],
  ["M9", 620.232, 69.000],
  ["M9", 620.232, 73.000],
  ["M9", 620.232, 77.000],
  ["M9", 620.232, 81.000],
  ["M9", 625.432, 69.000],
  ["M9", 625.432, 73.000],
  ["M9", 625.432, 77.000],
  ["M9", 625.432, 81.000],
  ["M9", 630.632, 69.000],
  ["M9", 630.632, 73.000],
  ["M9", 630.632, 77.000],
  ["M9", 630.632, 81.000],
  ["M9", 667.032, 19.000],
  ["M9", 667.032, 23.000],
  ["M9", 667.032, 27.000],
  ["M9", 667.032, 31.000],
  ["M9", 667.032, 119.000],
  ["M9", 667.032, 123.000],
  ["M9", 667.032, 127.000],
  ["M9", 667.032, 131.000],
  ["M9", 672.232, 19.000],
  ["M9", 672.232, 23.000],
  ["M9", 672.232, 27.000],
  ["M9", 672.232, 31.000],
  ["M9", 672.232, 119.000],
  ["M9", 672.232, 123.000],
  ["M9", 672.232, 127.000],
  ["M9", 672.232, 131.000],
  ["M9", 677.432, 19.000],
  ["M9", 677.432, 23.000],
  ["M9", 677.432, 27.000],
  ["M9", 677.432, 31.000],
  ["M9", 677.432, 119.000],
  ["M9", 677.432, 123.000],
  ["M9", 677.432, 127.000],
  ["M9", 677.432, 131.000],
  ["M9", 682.632, 19.000],
  ["M9", 682.632, 23.000],
  ["M9", 682.632, 27.000],
  ["M9", 682.632, 31.000],
  ["M9", 682.632, 119.000],
  ["M9", 682.632, 123.000],
  ["M9", 682.632, 127.000],
  ["M9", 682.632, 131.000],
  ["M9", 719.032, 69.000],
  ["M9", 719.032, 73.000],
  ["M9", 719.032, 77.000],
  ["M9", 719.032, 81.000],
  ["M9", 724.232, 69.000],
  ["M9", 724.232, 73.000],
  ["M9", 724.232, 77.000],
  ["M9", 724.232, 81.000],
  ["M9", 729.432, 69.000],
  ["M9", 729.432, 73.000],
  ["M9", 729.432, 77.000],
  ["M9", 729.432, 81.000],
  ["M9", 771.032, 19.000],
  ["M9", 771.032, 23.000],
  ["M9", 771.032, 27.000],
  ["M9", 771.032, 31.000],
  ["M9", 771.032, 119.000],
  ["M9", 771.032, 123.000],
  ["M9", 771.032, 127.000],
  ["M9", 771.032, 131.000],
  ["M9", 776.232, 19.000],
  ["M9", 776.232, 23.000],
  ["M9", 776.232, 27.000],
  ["M9", 776.232, 31.000],
  ["M9", 776.232, 119.000],
  ["M9", 776.232, 123.000],
  ["M9", 776.232, 127.000],
  ["M9", 776.232, 131.000],
  ["M9", 781.432, 19.000],
  ["M9", 781.432, 23.000],
  ["M9", 781.432, 27.000],
  ["M9", 781.432, 31.000],
  ["M9", 781.432, 119.000],
  ["M9", 781.432, 123.000],
  ["M9", 781.432, 127.000],
  ["M9", 781.432, 131.000],
  ["M9", 817.832, 69.000],
  ["M9", 817.832, 73.000],
  ["M9", 817.832, 77.000],
  ["M9", 817.832, 81.000],
  ["M9", 823.032, 69.000],
  ["M9", 823.032, 73.000],
  ["M9", 823.032, 77.000],
  ["M9", 823.032, 81.000],
  ["M9", 828.232, 69.000],
  ["M9", 828.232, 73.000],
  ["M9", 828.232, 77.000],
  ["M9", 828.232, 81.000],
  ["M9", 869.832, 19.000],
  ["M9", 869.832, 23.000],
  ["M9", 869.832, 27.000],
  ["M9", 869.832, 31.000],
  ["M9", 869.832, 119.000],
  ["M9", 869.832, 123.000],
  ["M9", 869.832, 127.000],
  ["M9", 869.832, 131.000],
  ["M9", 875.032, 19.000],
  ["M9", 875.032, 23.000],
  ["M9", 875.032, 27.000],
  ["M9", 875.032, 31.000],
  ["M9", 875.032, 119.000],
  ["M9", 875.032, 123.000],
  ["M9", 875.032, 127.000],
  ["M9", 875.032, 131.000],
  ["M9", 880.232, 19.000],
  ["M9", 880.232, 23.000],
  ["M9", 880.232, 27.000],
  ["M9", 880.232, 31.000],
  ["M9", 880.232, 119.000],
  ["M9", 880.232, 123.000],
  ["M9", 880.232, 127.000],
  ["M9", 880.232, 131.000],
  ["M9", 921.832, 69.000],
  ["M9", 921.832, 73.000],
  ["M9", 921.832, 77.000],
  ["M9", 921.832, 81.000],
  ["M9", 927.032, 69.000],
  ["M9", 927.032, 73.000],
  ["M9", 927.032, 77.000],
  ["M9", 927.032, 81.000],
  ["M9", 932.232, 69.000],
  ["M9", 932.232, 73.000],
  ["M9", 932.232, 77.000],
  ["M9", 932.232, 81.000],
  ["M9", 968.632, 19.000],
  ["M9", 968.632, 23.000],
  ["M9", 968.632, 27.000],
  ["M9", 968.632, 31.000],
  ["M9", 968.632, 119.000],
  ["M9", 968.632, 123.000],
  ["M9", 968.632, 127.000],
  ["M9", 968.632, 131.000],
  ["M9", 973.832, 19.000],
  ["M9", 973.832, 23.000],
  ["M9", 973.832, 27.000],
  ["M9", 973.832, 31.000],
  ["M9", 973.832, 119.000],
  ["M9", 973.832, 123.000],
  ["M9", 973.832, 127.000],
  ["M9", 973.832, 131.000],
  ["M9", 979.032, 19.000],
  ["M9", 979.032, 23.000],
  ["M9", 979.032, 27.000],
  ["M9", 979.032, 31.000],
  ["M9", 979.032, 119.000],
  ["M9", 979.032, 123.000],
  ["M9", 979.032, 127.000],
  ["M9", 979.032, 131.000],
  ["M9", 1020.632, 69.000],
  ["M9", 1020.632, 73.000],
  ["M9", 1020.632, 77.000],
  ["M9", 1020.632, 81.000],
  ["M9", 1025.832, 69.000],
  ["M9", 1025.832, 73.000],
  ["M9", 1025.832, 77.000],
  ["M9", 1025.832, 81.000],
  ["M9", 1031.032, 69.000],
  ["M9", 1031.032, 73.000],
  ["M9", 1031.032, 77.000],
  ["M9", 1031.032, 81.000],
  ["M9", 1067.432, 19.000],
  ["M9", 1067.432, 23.000],
  ["M9", 1067.432, 27.000],
  ["M9", 1067.432, 31.000],
  ["M9", 1067.432, 119.000],
  ["M9", 1067.432, 123.000],
  ["M9", 1067.432, 127.000],
  ["M9", 1067.432, 131.000],
  ["M9", 1072.632, 19.000],
  ["M9", 1072.632, 23.000],
  ["M9", 1072.632, 27.000],
  ["M9", 1072.632, 31.000],
  ["M9", 1072.632, 119.000],
  ["M9", 1072.632, 123.000],
  ["M9", 1072.632, 127.000],
  ["M9", 1072.632, 131.000]
]

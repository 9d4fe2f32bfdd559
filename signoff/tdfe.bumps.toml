# written by scripts/bumps.tcl: 357 VDD and 348 VSS feed points, 16 um pads on columns 46.419 um and rows 43.2 um apart
[power]
sources.VDD = [
  ["M9", 23.08, 56.88], ["M9", 23.08, 62.77], ["M9", 23.08, 68.67], ["M9", 17.08, 56.88], ["M9", 17.08, 62.77], ["M9", 17.08, 68.67],
  ["M9", 23.08, 143.28], ["M9", 23.08, 149.18], ["M9", 23.08, 155.08], ["M9", 17.08, 143.28], ["M9", 17.08, 149.18], ["M9", 17.08, 155.08],
  ["M9", 71.08, 13.67], ["M9", 71.08, 19.57], ["M9", 71.08, 25.47], ["M9", 65.08, 13.67], ["M9", 65.08, 19.57], ["M9", 65.08, 25.47],
  ["M9", 59.08, 13.67], ["M9", 59.08, 19.57], ["M9", 59.08, 25.47], ["M9", 71.08, 100.07], ["M9", 71.08, 105.97], ["M9", 71.08, 111.88],
  ["M9", 65.08, 100.07], ["M9", 65.08, 105.97], ["M9", 65.08, 111.88], ["M9", 59.08, 100.07], ["M9", 59.08, 105.97], ["M9", 59.08, 111.88],
  ["M9", 71.08, 186.48], ["M9", 71.08, 192.38], ["M9", 71.08, 198.28], ["M9", 65.08, 186.48], ["M9", 65.08, 192.38], ["M9", 65.08, 198.28],
  ["M9", 59.08, 186.48], ["M9", 59.08, 192.38], ["M9", 59.08, 198.28], ["M9", 119.08, 56.88], ["M9", 119.08, 62.77], ["M9", 119.08, 68.67],
  ["M9", 113.08, 56.88], ["M9", 113.08, 62.77], ["M9", 113.08, 68.67], ["M9", 107.08, 56.88], ["M9", 107.08, 62.77], ["M9", 107.08, 68.67],
  ["M9", 119.08, 143.28], ["M9", 119.08, 149.18], ["M9", 119.08, 155.08], ["M9", 113.08, 143.28], ["M9", 113.08, 149.18], ["M9", 113.08, 155.08],
  ["M9", 107.08, 143.28], ["M9", 107.08, 149.18], ["M9", 107.08, 155.08], ["M9", 161.08, 13.67], ["M9", 161.08, 19.57], ["M9", 161.08, 25.47],
  ["M9", 155.08, 13.67], ["M9", 155.08, 19.57], ["M9", 155.08, 25.47], ["M9", 161.08, 100.07], ["M9", 161.08, 105.97], ["M9", 161.08, 111.88],
  ["M9", 155.08, 100.07], ["M9", 155.08, 105.97], ["M9", 155.08, 111.88], ["M9", 161.08, 186.48], ["M9", 161.08, 192.38], ["M9", 161.08, 198.28],
  ["M9", 155.08, 186.48], ["M9", 155.08, 192.38], ["M9", 155.08, 198.28], ["M9", 209.08, 56.88], ["M9", 209.08, 62.77], ["M9", 209.08, 68.67],
  ["M9", 203.08, 56.88], ["M9", 203.08, 62.77], ["M9", 203.08, 68.67], ["M9", 209.08, 143.28], ["M9", 209.08, 149.18], ["M9", 209.08, 155.08],
  ["M9", 203.08, 143.28], ["M9", 203.08, 149.18], ["M9", 203.08, 155.08], ["M9", 257.08, 13.67], ["M9", 257.08, 19.57], ["M9", 257.08, 25.47],
  ["M9", 251.08, 13.67], ["M9", 251.08, 19.57], ["M9", 251.08, 25.47], ["M9", 245.08, 13.67], ["M9", 245.08, 19.57], ["M9", 245.08, 25.47],
  ["M9", 257.08, 100.07], ["M9", 257.08, 105.97], ["M9", 257.08, 111.88], ["M9", 251.08, 100.07], ["M9", 251.08, 105.97], ["M9", 251.08, 111.88],
  ["M9", 245.08, 100.07], ["M9", 245.08, 105.97], ["M9", 245.08, 111.88], ["M9", 257.08, 186.48], ["M9", 257.08, 192.38], ["M9", 257.08, 198.28],
  ["M9", 251.08, 186.48], ["M9", 251.08, 192.38], ["M9", 251.08, 198.28], ["M9", 245.08, 186.48], ["M9", 245.08, 192.38], ["M9", 245.08, 198.28],
  ["M9", 299.08, 56.88], ["M9", 299.08, 62.77], ["M9", 299.08, 68.67], ["M9", 293.08, 56.88], ["M9", 293.08, 62.77], ["M9", 293.08, 68.67],
  ["M9", 299.08, 143.28], ["M9", 299.08, 149.18], ["M9", 299.08, 155.08], ["M9", 293.08, 143.28], ["M9", 293.08, 149.18], ["M9", 293.08, 155.08],
  ["M9", 347.08, 13.67], ["M9", 347.08, 19.57], ["M9", 347.08, 25.47], ["M9", 341.08, 13.67], ["M9", 341.08, 19.57], ["M9", 341.08, 25.47],
  ["M9", 347.08, 100.07], ["M9", 347.08, 105.97], ["M9", 347.08, 111.88], ["M9", 341.08, 100.07], ["M9", 341.08, 105.97], ["M9", 341.08, 111.88],
  ["M9", 347.08, 186.48], ["M9", 347.08, 192.38], ["M9", 347.08, 198.28], ["M9", 341.08, 186.48], ["M9", 341.08, 192.38], ["M9", 341.08, 198.28],
  ["M9", 395.08, 56.88], ["M9", 395.08, 62.77], ["M9", 395.08, 68.67], ["M9", 389.08, 56.88], ["M9", 389.08, 62.77], ["M9", 389.08, 68.67],
  ["M9", 395.08, 143.28], ["M9", 395.08, 149.18], ["M9", 395.08, 155.08], ["M9", 389.08, 143.28], ["M9", 389.08, 149.18], ["M9", 389.08, 155.08],
  ["M9", 443.08, 13.67], ["M9", 443.08, 19.57], ["M9", 443.08, 25.47], ["M9", 437.08, 13.67], ["M9", 437.08, 19.57], ["M9", 437.08, 25.47],
  ["M9", 431.08, 13.67], ["M9", 431.08, 19.57], ["M9", 431.08, 25.47], ["M9", 443.08, 100.07], ["M9", 443.08, 105.97], ["M9", 443.08, 111.88],
  ["M9", 437.08, 100.07], ["M9", 437.08, 105.97], ["M9", 437.08, 111.88], ["M9", 431.08, 100.07], ["M9", 431.08, 105.97], ["M9", 431.08, 111.88],
  ["M9", 443.08, 186.48], ["M9", 443.08, 192.38], ["M9", 443.08, 198.28], ["M9", 437.08, 186.48], ["M9", 437.08, 192.38], ["M9", 437.08, 198.28],
  ["M9", 431.08, 186.48], ["M9", 431.08, 192.38], ["M9", 431.08, 198.28], ["M9", 485.08, 56.88], ["M9", 485.08, 62.77], ["M9", 485.08, 68.67],
  ["M9", 479.08, 56.88], ["M9", 479.08, 62.77], ["M9", 479.08, 68.67], ["M9", 485.08, 143.28], ["M9", 485.08, 149.18], ["M9", 485.08, 155.08],
  ["M9", 479.08, 143.28], ["M9", 479.08, 149.18], ["M9", 479.08, 155.08], ["M9", 533.08, 13.67], ["M9", 533.08, 19.57], ["M9", 533.08, 25.47],
  ["M9", 527.08, 13.67], ["M9", 527.08, 19.57], ["M9", 527.08, 25.47], ["M9", 533.08, 100.07], ["M9", 533.08, 105.97], ["M9", 533.08, 111.88],
  ["M9", 527.08, 100.07], ["M9", 527.08, 105.97], ["M9", 527.08, 111.88], ["M9", 533.08, 186.48], ["M9", 533.08, 192.38], ["M9", 533.08, 198.28],
  ["M9", 527.08, 186.48], ["M9", 527.08, 192.38], ["M9", 527.08, 198.28], ["M9", 581.08, 56.88], ["M9", 581.08, 62.77], ["M9", 581.08, 68.67],
  ["M9", 575.08, 56.88], ["M9", 575.08, 62.77], ["M9", 575.08, 68.67], ["M9", 581.08, 143.28], ["M9", 581.08, 149.18], ["M9", 581.08, 155.08],
  ["M9", 575.08, 143.28], ["M9", 575.08, 149.18], ["M9", 575.08, 155.08], ["M9", 629.08, 13.67], ["M9", 629.08, 19.57], ["M9", 629.08, 25.47],
  ["M9", 623.08, 13.67], ["M9", 623.08, 19.57], ["M9", 623.08, 25.47], ["M9", 617.08, 13.67], ["M9", 617.08, 19.57], ["M9", 617.08, 25.47],
  ["M9", 629.08, 100.07], ["M9", 629.08, 105.97], ["M9", 629.08, 111.88], ["M9", 623.08, 100.07], ["M9", 623.08, 105.97], ["M9", 623.08, 111.88],
  ["M9", 617.08, 100.07], ["M9", 617.08, 105.97], ["M9", 617.08, 111.88], ["M9", 629.08, 186.48], ["M9", 629.08, 192.38], ["M9", 629.08, 198.28],
  ["M9", 623.08, 186.48], ["M9", 623.08, 192.38], ["M9", 623.08, 198.28], ["M9", 617.08, 186.48], ["M9", 617.08, 192.38], ["M9", 617.08, 198.28],
  ["M9", 671.08, 56.88], ["M9", 671.08, 62.77], ["M9", 671.08, 68.67], ["M9", 665.08, 56.88], ["M9", 665.08, 62.77], ["M9", 665.08, 68.67],
  ["M9", 671.08, 143.28], ["M9", 671.08, 149.18], ["M9", 671.08, 155.08], ["M9", 665.08, 143.28], ["M9", 665.08, 149.18], ["M9", 665.08, 155.08],
  ["M9", 719.08, 13.67], ["M9", 719.08, 19.57], ["M9", 719.08, 25.47], ["M9", 713.08, 13.67], ["M9", 713.08, 19.57], ["M9", 713.08, 25.47],
  ["M9", 719.08, 100.07], ["M9", 719.08, 105.97], ["M9", 719.08, 111.88], ["M9", 713.08, 100.07], ["M9", 713.08, 105.97], ["M9", 713.08, 111.88],
  ["M9", 719.08, 186.48], ["M9", 719.08, 192.38], ["M9", 719.08, 198.28], ["M9", 713.08, 186.48], ["M9", 713.08, 192.38], ["M9", 713.08, 198.28],
  ["M9", 767.08, 56.88], ["M9", 767.08, 62.77], ["M9", 767.08, 68.67], ["M9", 761.08, 56.88], ["M9", 761.08, 62.77], ["M9", 761.08, 68.67],
  ["M9", 755.08, 56.88], ["M9", 755.08, 62.77], ["M9", 755.08, 68.67], ["M9", 767.08, 143.28], ["M9", 767.08, 149.18], ["M9", 767.08, 155.08],
  ["M9", 761.08, 143.28], ["M9", 761.08, 149.18], ["M9", 761.08, 155.08], ["M9", 755.08, 143.28], ["M9", 755.08, 149.18], ["M9", 755.08, 155.08],
  ["M9", 815.08, 13.67], ["M9", 815.08, 19.57], ["M9", 815.08, 25.47], ["M9", 809.08, 13.67], ["M9", 809.08, 19.57], ["M9", 809.08, 25.47],
  ["M9", 803.08, 13.67], ["M9", 803.08, 19.57], ["M9", 803.08, 25.47], ["M9", 815.08, 100.07], ["M9", 815.08, 105.97], ["M9", 815.08, 111.88],
  ["M9", 809.08, 100.07], ["M9", 809.08, 105.97], ["M9", 809.08, 111.88], ["M9", 803.08, 100.07], ["M9", 803.08, 105.97], ["M9", 803.08, 111.88],
  ["M9", 815.08, 186.48], ["M9", 815.08, 192.38], ["M9", 815.08, 198.28], ["M9", 809.08, 186.48], ["M9", 809.08, 192.38], ["M9", 809.08, 198.28],
  ["M9", 803.08, 186.48], ["M9", 803.08, 192.38], ["M9", 803.08, 198.28], ["M9", 857.08, 56.88], ["M9", 857.08, 62.77], ["M9", 857.08, 68.67],
  ["M9", 851.08, 56.88], ["M9", 851.08, 62.77], ["M9", 851.08, 68.67], ["M9", 857.08, 143.28], ["M9", 857.08, 149.18], ["M9", 857.08, 155.08],
  ["M9", 851.08, 143.28], ["M9", 851.08, 149.18], ["M9", 851.08, 155.08], ["M9", 905.08, 13.67], ["M9", 905.08, 19.57], ["M9", 905.08, 25.47],
  ["M9", 899.08, 13.67], ["M9", 899.08, 19.57], ["M9", 899.08, 25.47], ["M9", 905.08, 100.07], ["M9", 905.08, 105.97], ["M9", 905.08, 111.88],
  ["M9", 899.08, 100.07], ["M9", 899.08, 105.97], ["M9", 899.08, 111.88], ["M9", 905.08, 186.48], ["M9", 905.08, 192.38], ["M9", 905.08, 198.28],
  ["M9", 899.08, 186.48], ["M9", 899.08, 192.38], ["M9", 899.08, 198.28]
]
sources.VSS = [
  ["M9", 26.08, 13.67], ["M9", 26.08, 19.57], ["M9", 26.08, 25.47], ["M9", 20.08, 13.67], ["M9", 20.08, 19.57], ["M9", 20.08, 25.47],
  ["M9", 14.08, 13.67], ["M9", 14.08, 19.57], ["M9", 14.08, 25.47], ["M9", 26.08, 100.07], ["M9", 26.08, 105.97], ["M9", 26.08, 111.88],
  ["M9", 20.08, 100.07], ["M9", 20.08, 105.97], ["M9", 20.08, 111.88], ["M9", 14.08, 100.07], ["M9", 14.08, 105.97], ["M9", 14.08, 111.88],
  ["M9", 26.08, 186.48], ["M9", 26.08, 192.38], ["M9", 26.08, 198.28], ["M9", 20.08, 186.48], ["M9", 20.08, 192.38], ["M9", 20.08, 198.28],
  ["M9", 14.08, 186.48], ["M9", 14.08, 192.38], ["M9", 14.08, 198.28], ["M9", 68.08, 56.88], ["M9", 68.08, 62.77], ["M9", 68.08, 68.67],
  ["M9", 62.08, 56.88], ["M9", 62.08, 62.77], ["M9", 62.08, 68.67], ["M9", 68.08, 143.28], ["M9", 68.08, 149.18], ["M9", 68.08, 155.08],
  ["M9", 62.08, 143.28], ["M9", 62.08, 149.18], ["M9", 62.08, 155.08], ["M9", 116.08, 13.67], ["M9", 116.08, 19.57], ["M9", 116.08, 25.47],
  ["M9", 110.08, 13.67], ["M9", 110.08, 19.57], ["M9", 110.08, 25.47], ["M9", 116.08, 100.07], ["M9", 116.08, 105.97], ["M9", 116.08, 111.88],
  ["M9", 110.08, 100.07], ["M9", 110.08, 105.97], ["M9", 110.08, 111.88], ["M9", 116.08, 186.48], ["M9", 116.08, 192.38], ["M9", 116.08, 198.28],
  ["M9", 110.08, 186.48], ["M9", 110.08, 192.38], ["M9", 110.08, 198.28], ["M9", 164.08, 56.88], ["M9", 164.08, 62.77], ["M9", 164.08, 68.67],
  ["M9", 158.08, 56.88], ["M9", 158.08, 62.77], ["M9", 158.08, 68.67], ["M9", 152.08, 56.88], ["M9", 152.08, 62.77], ["M9", 152.08, 68.67],
  ["M9", 164.08, 143.28], ["M9", 164.08, 149.18], ["M9", 164.08, 155.08], ["M9", 158.08, 143.28], ["M9", 158.08, 149.18], ["M9", 158.08, 155.08],
  ["M9", 152.08, 143.28], ["M9", 152.08, 149.18], ["M9", 152.08, 155.08], ["M9", 206.08, 13.67], ["M9", 206.08, 19.57], ["M9", 206.08, 25.47],
  ["M9", 200.08, 13.67], ["M9", 200.08, 19.57], ["M9", 200.08, 25.47], ["M9", 206.08, 100.07], ["M9", 206.08, 105.97], ["M9", 206.08, 111.88],
  ["M9", 200.08, 100.07], ["M9", 200.08, 105.97], ["M9", 200.08, 111.88], ["M9", 206.08, 186.48], ["M9", 206.08, 192.38], ["M9", 206.08, 198.28],
  ["M9", 200.08, 186.48], ["M9", 200.08, 192.38], ["M9", 200.08, 198.28], ["M9", 254.08, 56.88], ["M9", 254.08, 62.77], ["M9", 254.08, 68.67],
  ["M9", 248.08, 56.88], ["M9", 248.08, 62.77], ["M9", 248.08, 68.67], ["M9", 254.08, 143.28], ["M9", 254.08, 149.18], ["M9", 254.08, 155.08],
  ["M9", 248.08, 143.28], ["M9", 248.08, 149.18], ["M9", 248.08, 155.08], ["M9", 302.08, 13.67], ["M9", 302.08, 19.57], ["M9", 302.08, 25.47],
  ["M9", 296.08, 13.67], ["M9", 296.08, 19.57], ["M9", 296.08, 25.47], ["M9", 302.08, 100.07], ["M9", 302.08, 105.97], ["M9", 302.08, 111.88],
  ["M9", 296.08, 100.07], ["M9", 296.08, 105.97], ["M9", 296.08, 111.88], ["M9", 302.08, 186.48], ["M9", 302.08, 192.38], ["M9", 302.08, 198.28],
  ["M9", 296.08, 186.48], ["M9", 296.08, 192.38], ["M9", 296.08, 198.28], ["M9", 350.08, 56.88], ["M9", 350.08, 62.77], ["M9", 350.08, 68.67],
  ["M9", 344.08, 56.88], ["M9", 344.08, 62.77], ["M9", 344.08, 68.67], ["M9", 338.08, 56.88], ["M9", 338.08, 62.77], ["M9", 338.08, 68.67],
  ["M9", 350.08, 143.28], ["M9", 350.08, 149.18], ["M9", 350.08, 155.08], ["M9", 344.08, 143.28], ["M9", 344.08, 149.18], ["M9", 344.08, 155.08],
  ["M9", 338.08, 143.28], ["M9", 338.08, 149.18], ["M9", 338.08, 155.08], ["M9", 392.08, 13.67], ["M9", 392.08, 19.57], ["M9", 392.08, 25.47],
  ["M9", 386.08, 13.67], ["M9", 386.08, 19.57], ["M9", 386.08, 25.47], ["M9", 392.08, 100.07], ["M9", 392.08, 105.97], ["M9", 392.08, 111.88],
  ["M9", 386.08, 100.07], ["M9", 386.08, 105.97], ["M9", 386.08, 111.88], ["M9", 392.08, 186.48], ["M9", 392.08, 192.38], ["M9", 392.08, 198.28],
  ["M9", 386.08, 186.48], ["M9", 386.08, 192.38], ["M9", 386.08, 198.28], ["M9", 440.08, 56.88], ["M9", 440.08, 62.77], ["M9", 440.08, 68.67],
  ["M9", 434.08, 56.88], ["M9", 434.08, 62.77], ["M9", 434.08, 68.67], ["M9", 440.08, 143.28], ["M9", 440.08, 149.18], ["M9", 440.08, 155.08],
  ["M9", 434.08, 143.28], ["M9", 434.08, 149.18], ["M9", 434.08, 155.08], ["M9", 488.08, 13.67], ["M9", 488.08, 19.57], ["M9", 488.08, 25.47],
  ["M9", 482.08, 13.67], ["M9", 482.08, 19.57], ["M9", 482.08, 25.47], ["M9", 488.08, 100.07], ["M9", 488.08, 105.97], ["M9", 488.08, 111.88],
  ["M9", 482.08, 100.07], ["M9", 482.08, 105.97], ["M9", 482.08, 111.88], ["M9", 488.08, 186.48], ["M9", 488.08, 192.38], ["M9", 488.08, 198.28],
  ["M9", 482.08, 186.48], ["M9", 482.08, 192.38], ["M9", 482.08, 198.28], ["M9", 536.08, 56.88], ["M9", 536.08, 62.77], ["M9", 536.08, 68.67],
  ["M9", 530.08, 56.88], ["M9", 530.08, 62.77], ["M9", 530.08, 68.67], ["M9", 524.08, 56.88], ["M9", 524.08, 62.77], ["M9", 524.08, 68.67],
  ["M9", 536.08, 143.28], ["M9", 536.08, 149.18], ["M9", 536.08, 155.08], ["M9", 530.08, 143.28], ["M9", 530.08, 149.18], ["M9", 530.08, 155.08],
  ["M9", 524.08, 143.28], ["M9", 524.08, 149.18], ["M9", 524.08, 155.08], ["M9", 578.08, 13.67], ["M9", 578.08, 19.57], ["M9", 578.08, 25.47],
  ["M9", 572.08, 13.67], ["M9", 572.08, 19.57], ["M9", 572.08, 25.47], ["M9", 578.08, 100.07], ["M9", 578.08, 105.97], ["M9", 578.08, 111.88],
  ["M9", 572.08, 100.07], ["M9", 572.08, 105.97], ["M9", 572.08, 111.88], ["M9", 578.08, 186.48], ["M9", 578.08, 192.38], ["M9", 578.08, 198.28],
  ["M9", 572.08, 186.48], ["M9", 572.08, 192.38], ["M9", 572.08, 198.28], ["M9", 626.08, 56.88], ["M9", 626.08, 62.77], ["M9", 626.08, 68.67],
  ["M9", 620.08, 56.88], ["M9", 620.08, 62.77], ["M9", 620.08, 68.67], ["M9", 626.08, 143.28], ["M9", 626.08, 149.18], ["M9", 626.08, 155.08],
  ["M9", 620.08, 143.28], ["M9", 620.08, 149.18], ["M9", 620.08, 155.08], ["M9", 674.08, 13.67], ["M9", 674.08, 19.57], ["M9", 674.08, 25.47],
  ["M9", 668.08, 13.67], ["M9", 668.08, 19.57], ["M9", 668.08, 25.47], ["M9", 674.08, 100.07], ["M9", 674.08, 105.97], ["M9", 674.08, 111.88],
  ["M9", 668.08, 100.07], ["M9", 668.08, 105.97], ["M9", 668.08, 111.88], ["M9", 674.08, 186.48], ["M9", 674.08, 192.38], ["M9", 674.08, 198.28],
  ["M9", 668.08, 186.48], ["M9", 668.08, 192.38], ["M9", 668.08, 198.28], ["M9", 722.08, 56.88], ["M9", 722.08, 62.77], ["M9", 722.08, 68.67],
  ["M9", 716.08, 56.88], ["M9", 716.08, 62.77], ["M9", 716.08, 68.67], ["M9", 710.08, 56.88], ["M9", 710.08, 62.77], ["M9", 710.08, 68.67],
  ["M9", 722.08, 143.28], ["M9", 722.08, 149.18], ["M9", 722.08, 155.08], ["M9", 716.08, 143.28], ["M9", 716.08, 149.18], ["M9", 716.08, 155.08],
  ["M9", 710.08, 143.28], ["M9", 710.08, 149.18], ["M9", 710.08, 155.08], ["M9", 764.08, 13.67], ["M9", 764.08, 19.57], ["M9", 764.08, 25.47],
  ["M9", 758.08, 13.67], ["M9", 758.08, 19.57], ["M9", 758.08, 25.47], ["M9", 764.08, 100.07], ["M9", 764.08, 105.97], ["M9", 764.08, 111.88],
  ["M9", 758.08, 100.07], ["M9", 758.08, 105.97], ["M9", 758.08, 111.88], ["M9", 764.08, 186.48], ["M9", 764.08, 192.38], ["M9", 764.08, 198.28],
  ["M9", 758.08, 186.48], ["M9", 758.08, 192.38], ["M9", 758.08, 198.28], ["M9", 812.08, 56.88], ["M9", 812.08, 62.77], ["M9", 812.08, 68.67],
  ["M9", 806.08, 56.88], ["M9", 806.08, 62.77], ["M9", 806.08, 68.67], ["M9", 812.08, 143.28], ["M9", 812.08, 149.18], ["M9", 812.08, 155.08],
  ["M9", 806.08, 143.28], ["M9", 806.08, 149.18], ["M9", 806.08, 155.08], ["M9", 860.08, 13.67], ["M9", 860.08, 19.57], ["M9", 860.08, 25.47],
  ["M9", 854.08, 13.67], ["M9", 854.08, 19.57], ["M9", 854.08, 25.47], ["M9", 848.08, 13.67], ["M9", 848.08, 19.57], ["M9", 848.08, 25.47],
  ["M9", 860.08, 100.07], ["M9", 860.08, 105.97], ["M9", 860.08, 111.88], ["M9", 854.08, 100.07], ["M9", 854.08, 105.97], ["M9", 854.08, 111.88],
  ["M9", 848.08, 100.07], ["M9", 848.08, 105.97], ["M9", 848.08, 111.88], ["M9", 860.08, 186.48], ["M9", 860.08, 192.38], ["M9", 860.08, 198.28],
  ["M9", 854.08, 186.48], ["M9", 854.08, 192.38], ["M9", 854.08, 198.28], ["M9", 848.08, 186.48], ["M9", 848.08, 192.38], ["M9", 848.08, 198.28],
  ["M9", 908.08, 56.88], ["M9", 908.08, 62.77], ["M9", 908.08, 68.67], ["M9", 902.08, 56.88], ["M9", 902.08, 62.77], ["M9", 902.08, 68.67],
  ["M9", 896.08, 56.88], ["M9", 896.08, 62.77], ["M9", 896.08, 68.67], ["M9", 908.08, 143.28], ["M9", 908.08, 149.18], ["M9", 908.08, 155.08],
  ["M9", 902.08, 143.28], ["M9", 902.08, 149.18], ["M9", 902.08, 155.08], ["M9", 896.08, 143.28], ["M9", 896.08, 149.18], ["M9", 896.08, 155.08]
]

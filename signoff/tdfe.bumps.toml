# written by scripts/bumps.tcl: 50 VDD and 50 VSS bumps, columns 45.491 um and rows 43.2 um apart
[power]
sources.VDD = [
  ["M9", 19.78, 61.97], ["M9", 19.78, 148.37], ["M9", 62.98, 18.77], ["M9", 62.98, 105.17], ["M9", 62.98, 191.57], ["M9", 106.18, 61.97],
  ["M9", 106.18, 148.37], ["M9", 160.18, 18.77], ["M9", 160.18, 105.17], ["M9", 160.18, 191.57], ["M9", 203.38, 61.97], ["M9", 203.38, 148.37],
  ["M9", 246.58, 18.77], ["M9", 246.58, 105.17], ["M9", 246.58, 191.57], ["M9", 289.78, 61.97], ["M9", 289.78, 148.37], ["M9", 332.98, 18.77],
  ["M9", 332.98, 105.17], ["M9", 332.98, 191.57], ["M9", 386.98, 61.97], ["M9", 386.98, 148.37], ["M9", 430.18, 18.77], ["M9", 430.18, 105.17],
  ["M9", 430.18, 191.57], ["M9", 473.38, 61.97], ["M9", 473.38, 148.37], ["M9", 516.58, 18.77], ["M9", 516.58, 105.17], ["M9", 516.58, 191.57],
  ["M9", 559.78, 61.97], ["M9", 559.78, 148.37], ["M9", 613.78, 18.77], ["M9", 613.78, 105.17], ["M9", 613.78, 191.57], ["M9", 656.98, 61.97],
  ["M9", 656.98, 148.37], ["M9", 700.18, 18.77], ["M9", 700.18, 105.17], ["M9", 700.18, 191.57], ["M9", 743.38, 61.97], ["M9", 743.38, 148.37],
  ["M9", 797.38, 18.77], ["M9", 797.38, 105.17], ["M9", 797.38, 191.57], ["M9", 840.58, 61.97], ["M9", 840.58, 148.37], ["M9", 883.78, 18.77],
  ["M9", 883.78, 105.17], ["M9", 883.78, 191.57]
]
sources.VSS = [
  ["M9", 14.58, 18.77], ["M9", 14.58, 105.17], ["M9", 14.58, 191.57], ["M9", 68.58, 61.97], ["M9", 68.58, 148.37], ["M9", 111.78, 18.77],
  ["M9", 111.78, 105.17], ["M9", 111.78, 191.57], ["M9", 154.98, 61.97], ["M9", 154.98, 148.37], ["M9", 198.18, 18.77], ["M9", 198.18, 105.17],
  ["M9", 198.18, 191.57], ["M9", 241.38, 61.97], ["M9", 241.38, 148.37], ["M9", 295.38, 18.77], ["M9", 295.38, 105.17], ["M9", 295.38, 191.57],
  ["M9", 338.58, 61.97], ["M9", 338.58, 148.37], ["M9", 381.78, 18.77], ["M9", 381.78, 105.17], ["M9", 381.78, 191.57], ["M9", 424.98, 61.97],
  ["M9", 424.98, 148.37], ["M9", 478.98, 18.77], ["M9", 478.98, 105.17], ["M9", 478.98, 191.57], ["M9", 522.18, 61.97], ["M9", 522.18, 148.37],
  ["M9", 565.38, 18.77], ["M9", 565.38, 105.17], ["M9", 565.38, 191.57], ["M9", 608.58, 61.97], ["M9", 608.58, 148.37], ["M9", 651.78, 18.77],
  ["M9", 651.78, 105.17], ["M9", 651.78, 191.57], ["M9", 705.78, 61.97], ["M9", 705.78, 148.37], ["M9", 748.98, 18.77], ["M9", 748.98, 105.17],
  ["M9", 748.98, 191.57], ["M9", 792.18, 61.97], ["M9", 792.18, 148.37], ["M9", 835.38, 18.77], ["M9", 835.38, 105.17], ["M9", 835.38, 191.57],
  ["M9", 878.58, 61.97], ["M9", 878.58, 148.37]
]

# written by scripts/bumps.tcl: 348 VDD and 354 VSS feed points, 16 um pads on columns 45.491 um and rows 43.2 um apart
[power]
sources.VDD = [
  ["M9", 23.08, 56.07], ["M9", 23.08, 61.97], ["M9", 23.08, 67.87], ["M9", 17.08, 56.07], ["M9", 17.08, 61.97], ["M9", 17.08, 67.87],
  ["M9", 23.08, 142.47], ["M9", 23.08, 148.37], ["M9", 23.08, 154.27], ["M9", 17.08, 142.47], ["M9", 17.08, 148.37], ["M9", 17.08, 154.27],
  ["M9", 71.08, 12.87], ["M9", 71.08, 18.77], ["M9", 71.08, 24.66], ["M9", 65.08, 12.87], ["M9", 65.08, 18.77], ["M9", 65.08, 24.66],
  ["M9", 59.08, 12.87], ["M9", 59.08, 18.77], ["M9", 59.08, 24.66], ["M9", 71.08, 99.27], ["M9", 71.08, 105.17], ["M9", 71.08, 111.07],
  ["M9", 65.08, 99.27], ["M9", 65.08, 105.17], ["M9", 65.08, 111.07], ["M9", 59.08, 99.27], ["M9", 59.08, 105.17], ["M9", 59.08, 111.07],
  ["M9", 71.08, 185.67], ["M9", 71.08, 191.57], ["M9", 71.08, 197.47], ["M9", 65.08, 185.67], ["M9", 65.08, 191.57], ["M9", 65.08, 197.47],
  ["M9", 59.08, 185.67], ["M9", 59.08, 191.57], ["M9", 59.08, 197.47], ["M9", 113.08, 56.07], ["M9", 113.08, 61.97], ["M9", 113.08, 67.87],
  ["M9", 107.08, 56.07], ["M9", 107.08, 61.97], ["M9", 107.08, 67.87], ["M9", 113.08, 142.47], ["M9", 113.08, 148.37], ["M9", 113.08, 154.27],
  ["M9", 107.08, 142.47], ["M9", 107.08, 148.37], ["M9", 107.08, 154.27], ["M9", 161.08, 12.87], ["M9", 161.08, 18.77], ["M9", 161.08, 24.66],
  ["M9", 155.08, 12.87], ["M9", 155.08, 18.77], ["M9", 155.08, 24.66], ["M9", 149.08, 12.87], ["M9", 149.08, 18.77], ["M9", 149.08, 24.66],
  ["M9", 161.08, 99.27], ["M9", 161.08, 105.17], ["M9", 161.08, 111.07], ["M9", 155.08, 99.27], ["M9", 155.08, 105.17], ["M9", 155.08, 111.07],
  ["M9", 149.08, 99.27], ["M9", 149.08, 105.17], ["M9", 149.08, 111.07], ["M9", 161.08, 185.67], ["M9", 161.08, 191.57], ["M9", 161.08, 197.47],
  ["M9", 155.08, 185.67], ["M9", 155.08, 191.57], ["M9", 155.08, 197.47], ["M9", 149.08, 185.67], ["M9", 149.08, 191.57], ["M9", 149.08, 197.47],
  ["M9", 203.08, 56.07], ["M9", 203.08, 61.97], ["M9", 203.08, 67.87], ["M9", 197.08, 56.07], ["M9", 197.08, 61.97], ["M9", 197.08, 67.87],
  ["M9", 203.08, 142.47], ["M9", 203.08, 148.37], ["M9", 203.08, 154.27], ["M9", 197.08, 142.47], ["M9", 197.08, 148.37], ["M9", 197.08, 154.27],
  ["M9", 251.08, 12.87], ["M9", 251.08, 18.77], ["M9", 251.08, 24.66], ["M9", 245.08, 12.87], ["M9", 245.08, 18.77], ["M9", 245.08, 24.66],
  ["M9", 251.08, 99.27], ["M9", 251.08, 105.17], ["M9", 251.08, 111.07], ["M9", 245.08, 99.27], ["M9", 245.08, 105.17], ["M9", 245.08, 111.07],
  ["M9", 251.08, 185.67], ["M9", 251.08, 191.57], ["M9", 251.08, 197.47], ["M9", 245.08, 185.67], ["M9", 245.08, 191.57], ["M9", 245.08, 197.47],
  ["M9", 293.08, 56.07], ["M9", 293.08, 61.97], ["M9", 293.08, 67.87], ["M9", 287.08, 56.07], ["M9", 287.08, 61.97], ["M9", 287.08, 67.87],
  ["M9", 293.08, 142.47], ["M9", 293.08, 148.37], ["M9", 293.08, 154.27], ["M9", 287.08, 142.47], ["M9", 287.08, 148.37], ["M9", 287.08, 154.27],
  ["M9", 341.08, 12.87], ["M9", 341.08, 18.77], ["M9", 341.08, 24.66], ["M9", 335.08, 12.87], ["M9", 335.08, 18.77], ["M9", 335.08, 24.66],
  ["M9", 341.08, 99.27], ["M9", 341.08, 105.17], ["M9", 341.08, 111.07], ["M9", 335.08, 99.27], ["M9", 335.08, 105.17], ["M9", 335.08, 111.07],
  ["M9", 341.08, 185.67], ["M9", 341.08, 191.57], ["M9", 341.08, 197.47], ["M9", 335.08, 185.67], ["M9", 335.08, 191.57], ["M9", 335.08, 197.47],
  ["M9", 389.08, 56.07], ["M9", 389.08, 61.97], ["M9", 389.08, 67.87], ["M9", 383.08, 56.07], ["M9", 383.08, 61.97], ["M9", 383.08, 67.87],
  ["M9", 377.08, 56.07], ["M9", 377.08, 61.97], ["M9", 377.08, 67.87], ["M9", 389.08, 142.47], ["M9", 389.08, 148.37], ["M9", 389.08, 154.27],
  ["M9", 383.08, 142.47], ["M9", 383.08, 148.37], ["M9", 383.08, 154.27], ["M9", 377.08, 142.47], ["M9", 377.08, 148.37], ["M9", 377.08, 154.27],
  ["M9", 431.08, 12.87], ["M9", 431.08, 18.77], ["M9", 431.08, 24.66], ["M9", 425.08, 12.87], ["M9", 425.08, 18.77], ["M9", 425.08, 24.66],
  ["M9", 431.08, 99.27], ["M9", 431.08, 105.17], ["M9", 431.08, 111.07], ["M9", 425.08, 99.27], ["M9", 425.08, 105.17], ["M9", 425.08, 111.07],
  ["M9", 431.08, 185.67], ["M9", 431.08, 191.57], ["M9", 431.08, 197.47], ["M9", 425.08, 185.67], ["M9", 425.08, 191.57], ["M9", 425.08, 197.47],
  ["M9", 479.08, 56.07], ["M9", 479.08, 61.97], ["M9", 479.08, 67.87], ["M9", 473.08, 56.07], ["M9", 473.08, 61.97], ["M9", 473.08, 67.87],
  ["M9", 467.08, 56.07], ["M9", 467.08, 61.97], ["M9", 467.08, 67.87], ["M9", 479.08, 142.47], ["M9", 479.08, 148.37], ["M9", 479.08, 154.27],
  ["M9", 473.08, 142.47], ["M9", 473.08, 148.37], ["M9", 473.08, 154.27], ["M9", 467.08, 142.47], ["M9", 467.08, 148.37], ["M9", 467.08, 154.27],
  ["M9", 521.08, 12.87], ["M9", 521.08, 18.77], ["M9", 521.08, 24.66], ["M9", 515.08, 12.87], ["M9", 515.08, 18.77], ["M9", 515.08, 24.66],
  ["M9", 521.08, 99.27], ["M9", 521.08, 105.17], ["M9", 521.08, 111.07], ["M9", 515.08, 99.27], ["M9", 515.08, 105.17], ["M9", 515.08, 111.07],
  ["M9", 521.08, 185.67], ["M9", 521.08, 191.57], ["M9", 521.08, 197.47], ["M9", 515.08, 185.67], ["M9", 515.08, 191.57], ["M9", 515.08, 197.47],
  ["M9", 569.08, 56.07], ["M9", 569.08, 61.97], ["M9", 569.08, 67.87], ["M9", 563.08, 56.07], ["M9", 563.08, 61.97], ["M9", 563.08, 67.87],
  ["M9", 569.08, 142.47], ["M9", 569.08, 148.37], ["M9", 569.08, 154.27], ["M9", 563.08, 142.47], ["M9", 563.08, 148.37], ["M9", 563.08, 154.27],
  ["M9", 617.08, 12.87], ["M9", 617.08, 18.77], ["M9", 617.08, 24.66], ["M9", 611.08, 12.87], ["M9", 611.08, 18.77], ["M9", 611.08, 24.66],
  ["M9", 605.08, 12.87], ["M9", 605.08, 18.77], ["M9", 605.08, 24.66], ["M9", 617.08, 99.27], ["M9", 617.08, 105.17], ["M9", 617.08, 111.07],
  ["M9", 611.08, 99.27], ["M9", 611.08, 105.17], ["M9", 611.08, 111.07], ["M9", 605.08, 99.27], ["M9", 605.08, 105.17], ["M9", 605.08, 111.07],
  ["M9", 617.08, 185.67], ["M9", 617.08, 191.57], ["M9", 617.08, 197.47], ["M9", 611.08, 185.67], ["M9", 611.08, 191.57], ["M9", 611.08, 197.47],
  ["M9", 605.08, 185.67], ["M9", 605.08, 191.57], ["M9", 605.08, 197.47], ["M9", 659.08, 56.07], ["M9", 659.08, 61.97], ["M9", 659.08, 67.87],
  ["M9", 653.08, 56.07], ["M9", 653.08, 61.97], ["M9", 653.08, 67.87], ["M9", 659.08, 142.47], ["M9", 659.08, 148.37], ["M9", 659.08, 154.27],
  ["M9", 653.08, 142.47], ["M9", 653.08, 148.37], ["M9", 653.08, 154.27], ["M9", 707.08, 12.87], ["M9", 707.08, 18.77], ["M9", 707.08, 24.66],
  ["M9", 701.08, 12.87], ["M9", 701.08, 18.77], ["M9", 701.08, 24.66], ["M9", 695.08, 12.87], ["M9", 695.08, 18.77], ["M9", 695.08, 24.66],
  ["M9", 707.08, 99.27], ["M9", 707.08, 105.17], ["M9", 707.08, 111.07], ["M9", 701.08, 99.27], ["M9", 701.08, 105.17], ["M9", 701.08, 111.07],
  ["M9", 695.08, 99.27], ["M9", 695.08, 105.17], ["M9", 695.08, 111.07], ["M9", 707.08, 185.67], ["M9", 707.08, 191.57], ["M9", 707.08, 197.47],
  ["M9", 701.08, 185.67], ["M9", 701.08, 191.57], ["M9", 701.08, 197.47], ["M9", 695.08, 185.67], ["M9", 695.08, 191.57], ["M9", 695.08, 197.47],
  ["M9", 749.08, 56.07], ["M9", 749.08, 61.97], ["M9", 749.08, 67.87], ["M9", 743.08, 56.07], ["M9", 743.08, 61.97], ["M9", 743.08, 67.87],
  ["M9", 749.08, 142.47], ["M9", 749.08, 148.37], ["M9", 749.08, 154.27], ["M9", 743.08, 142.47], ["M9", 743.08, 148.37], ["M9", 743.08, 154.27],
  ["M9", 797.08, 12.87], ["M9", 797.08, 18.77], ["M9", 797.08, 24.66], ["M9", 791.08, 12.87], ["M9", 791.08, 18.77], ["M9", 791.08, 24.66],
  ["M9", 797.08, 99.27], ["M9", 797.08, 105.17], ["M9", 797.08, 111.07], ["M9", 791.08, 99.27], ["M9", 791.08, 105.17], ["M9", 791.08, 111.07],
  ["M9", 797.08, 185.67], ["M9", 797.08, 191.57], ["M9", 797.08, 197.47], ["M9", 791.08, 185.67], ["M9", 791.08, 191.57], ["M9", 791.08, 197.47],
  ["M9", 839.08, 56.07], ["M9", 839.08, 61.97], ["M9", 839.08, 67.87], ["M9", 833.08, 56.07], ["M9", 833.08, 61.97], ["M9", 833.08, 67.87],
  ["M9", 839.08, 142.47], ["M9", 839.08, 148.37], ["M9", 839.08, 154.27], ["M9", 833.08, 142.47], ["M9", 833.08, 148.37], ["M9", 833.08, 154.27],
  ["M9", 887.08, 12.87], ["M9", 887.08, 18.77], ["M9", 887.08, 24.66], ["M9", 881.08, 12.87], ["M9", 881.08, 18.77], ["M9", 881.08, 24.66],
  ["M9", 887.08, 99.27], ["M9", 887.08, 105.17], ["M9", 887.08, 111.07], ["M9", 881.08, 99.27], ["M9", 881.08, 105.17], ["M9", 881.08, 111.07],
  ["M9", 887.08, 185.67], ["M9", 887.08, 191.57], ["M9", 887.08, 197.47], ["M9", 881.08, 185.67], ["M9", 881.08, 191.57], ["M9", 881.08, 197.47]
]
sources.VSS = [
  ["M9", 20.08, 12.87], ["M9", 20.08, 18.77], ["M9", 20.08, 24.66], ["M9", 14.08, 12.87], ["M9", 14.08, 18.77], ["M9", 14.08, 24.66],
  ["M9", 20.08, 99.27], ["M9", 20.08, 105.17], ["M9", 20.08, 111.07], ["M9", 14.08, 99.27], ["M9", 14.08, 105.17], ["M9", 14.08, 111.07],
  ["M9", 20.08, 185.67], ["M9", 20.08, 191.57], ["M9", 20.08, 197.47], ["M9", 14.08, 185.67], ["M9", 14.08, 191.57], ["M9", 14.08, 197.47],
  ["M9", 68.08, 56.07], ["M9", 68.08, 61.97], ["M9", 68.08, 67.87], ["M9", 62.08, 56.07], ["M9", 62.08, 61.97], ["M9", 62.08, 67.87],
  ["M9", 68.08, 142.47], ["M9", 68.08, 148.37], ["M9", 68.08, 154.27], ["M9", 62.08, 142.47], ["M9", 62.08, 148.37], ["M9", 62.08, 154.27],
  ["M9", 116.08, 12.87], ["M9", 116.08, 18.77], ["M9", 116.08, 24.66], ["M9", 110.08, 12.87], ["M9", 110.08, 18.77], ["M9", 110.08, 24.66],
  ["M9", 104.08, 12.87], ["M9", 104.08, 18.77], ["M9", 104.08, 24.66], ["M9", 116.08, 99.27], ["M9", 116.08, 105.17], ["M9", 116.08, 111.07],
  ["M9", 110.08, 99.27], ["M9", 110.08, 105.17], ["M9", 110.08, 111.07], ["M9", 104.08, 99.27], ["M9", 104.08, 105.17], ["M9", 104.08, 111.07],
  ["M9", 116.08, 185.67], ["M9", 116.08, 191.57], ["M9", 116.08, 197.47], ["M9", 110.08, 185.67], ["M9", 110.08, 191.57], ["M9", 110.08, 197.47],
  ["M9", 104.08, 185.67], ["M9", 104.08, 191.57], ["M9", 104.08, 197.47], ["M9", 158.08, 56.07], ["M9", 158.08, 61.97], ["M9", 158.08, 67.87],
  ["M9", 152.08, 56.07], ["M9", 152.08, 61.97], ["M9", 152.08, 67.87], ["M9", 158.08, 142.47], ["M9", 158.08, 148.37], ["M9", 158.08, 154.27],
  ["M9", 152.08, 142.47], ["M9", 152.08, 148.37], ["M9", 152.08, 154.27], ["M9", 206.08, 12.87], ["M9", 206.08, 18.77], ["M9", 206.08, 24.66],
  ["M9", 200.08, 12.87], ["M9", 200.08, 18.77], ["M9", 200.08, 24.66], ["M9", 194.08, 12.87], ["M9", 194.08, 18.77], ["M9", 194.08, 24.66],
  ["M9", 206.08, 99.27], ["M9", 206.08, 105.17], ["M9", 206.08, 111.07], ["M9", 200.08, 99.27], ["M9", 200.08, 105.17], ["M9", 200.08, 111.07],
  ["M9", 194.08, 99.27], ["M9", 194.08, 105.17], ["M9", 194.08, 111.07], ["M9", 206.08, 185.67], ["M9", 206.08, 191.57], ["M9", 206.08, 197.47],
  ["M9", 200.08, 185.67], ["M9", 200.08, 191.57], ["M9", 200.08, 197.47], ["M9", 194.08, 185.67], ["M9", 194.08, 191.57], ["M9", 194.08, 197.47],
  ["M9", 248.08, 56.07], ["M9", 248.08, 61.97], ["M9", 248.08, 67.87], ["M9", 242.08, 56.07], ["M9", 242.08, 61.97], ["M9", 242.08, 67.87],
  ["M9", 248.08, 142.47], ["M9", 248.08, 148.37], ["M9", 248.08, 154.27], ["M9", 242.08, 142.47], ["M9", 242.08, 148.37], ["M9", 242.08, 154.27],
  ["M9", 296.08, 12.87], ["M9", 296.08, 18.77], ["M9", 296.08, 24.66], ["M9", 290.08, 12.87], ["M9", 290.08, 18.77], ["M9", 290.08, 24.66],
  ["M9", 296.08, 99.27], ["M9", 296.08, 105.17], ["M9", 296.08, 111.07], ["M9", 290.08, 99.27], ["M9", 290.08, 105.17], ["M9", 290.08, 111.07],
  ["M9", 296.08, 185.67], ["M9", 296.08, 191.57], ["M9", 296.08, 197.47], ["M9", 290.08, 185.67], ["M9", 290.08, 191.57], ["M9", 290.08, 197.47],
  ["M9", 344.08, 56.07], ["M9", 344.08, 61.97], ["M9", 344.08, 67.87], ["M9", 338.08, 56.07], ["M9", 338.08, 61.97], ["M9", 338.08, 67.87],
  ["M9", 332.08, 56.07], ["M9", 332.08, 61.97], ["M9", 332.08, 67.87], ["M9", 344.08, 142.47], ["M9", 344.08, 148.37], ["M9", 344.08, 154.27],
  ["M9", 338.08, 142.47], ["M9", 338.08, 148.37], ["M9", 338.08, 154.27], ["M9", 332.08, 142.47], ["M9", 332.08, 148.37], ["M9", 332.08, 154.27],
  ["M9", 386.08, 12.87], ["M9", 386.08, 18.77], ["M9", 386.08, 24.66], ["M9", 380.08, 12.87], ["M9", 380.08, 18.77], ["M9", 380.08, 24.66],
  ["M9", 386.08, 99.27], ["M9", 386.08, 105.17], ["M9", 386.08, 111.07], ["M9", 380.08, 99.27], ["M9", 380.08, 105.17], ["M9", 380.08, 111.07],
  ["M9", 386.08, 185.67], ["M9", 386.08, 191.57], ["M9", 386.08, 197.47], ["M9", 380.08, 185.67], ["M9", 380.08, 191.57], ["M9", 380.08, 197.47],
  ["M9", 434.08, 56.07], ["M9", 434.08, 61.97], ["M9", 434.08, 67.87], ["M9", 428.08, 56.07], ["M9", 428.08, 61.97], ["M9", 428.08, 67.87],
  ["M9", 422.08, 56.07], ["M9", 422.08, 61.97], ["M9", 422.08, 67.87], ["M9", 434.08, 142.47], ["M9", 434.08, 148.37], ["M9", 434.08, 154.27],
  ["M9", 428.08, 142.47], ["M9", 428.08, 148.37], ["M9", 428.08, 154.27], ["M9", 422.08, 142.47], ["M9", 422.08, 148.37], ["M9", 422.08, 154.27],
  ["M9", 476.08, 12.87], ["M9", 476.08, 18.77], ["M9", 476.08, 24.66], ["M9", 470.08, 12.87], ["M9", 470.08, 18.77], ["M9", 470.08, 24.66],
  ["M9", 476.08, 99.27], ["M9", 476.08, 105.17], ["M9", 476.08, 111.07], ["M9", 470.08, 99.27], ["M9", 470.08, 105.17], ["M9", 470.08, 111.07],
  ["M9", 476.08, 185.67], ["M9", 476.08, 191.57], ["M9", 476.08, 197.47], ["M9", 470.08, 185.67], ["M9", 470.08, 191.57], ["M9", 470.08, 197.47],
  ["M9", 524.08, 56.07], ["M9", 524.08, 61.97], ["M9", 524.08, 67.87], ["M9", 518.08, 56.07], ["M9", 518.08, 61.97], ["M9", 518.08, 67.87],
  ["M9", 524.08, 142.47], ["M9", 524.08, 148.37], ["M9", 524.08, 154.27], ["M9", 518.08, 142.47], ["M9", 518.08, 148.37], ["M9", 518.08, 154.27],
  ["M9", 566.08, 12.87], ["M9", 566.08, 18.77], ["M9", 566.08, 24.66], ["M9", 560.08, 12.87], ["M9", 560.08, 18.77], ["M9", 560.08, 24.66],
  ["M9", 566.08, 99.27], ["M9", 566.08, 105.17], ["M9", 566.08, 111.07], ["M9", 560.08, 99.27], ["M9", 560.08, 105.17], ["M9", 560.08, 111.07],
  ["M9", 566.08, 185.67], ["M9", 566.08, 191.57], ["M9", 566.08, 197.47], ["M9", 560.08, 185.67], ["M9", 560.08, 191.57], ["M9", 560.08, 197.47],
  ["M9", 614.08, 56.07], ["M9", 614.08, 61.97], ["M9", 614.08, 67.87], ["M9", 608.08, 56.07], ["M9", 608.08, 61.97], ["M9", 608.08, 67.87],
  ["M9", 614.08, 142.47], ["M9", 614.08, 148.37], ["M9", 614.08, 154.27], ["M9", 608.08, 142.47], ["M9", 608.08, 148.37], ["M9", 608.08, 154.27],
  ["M9", 662.08, 12.87], ["M9", 662.08, 18.77], ["M9", 662.08, 24.66], ["M9", 656.08, 12.87], ["M9", 656.08, 18.77], ["M9", 656.08, 24.66],
  ["M9", 650.08, 12.87], ["M9", 650.08, 18.77], ["M9", 650.08, 24.66], ["M9", 662.08, 99.27], ["M9", 662.08, 105.17], ["M9", 662.08, 111.07],
  ["M9", 656.08, 99.27], ["M9", 656.08, 105.17], ["M9", 656.08, 111.07], ["M9", 650.08, 99.27], ["M9", 650.08, 105.17], ["M9", 650.08, 111.07],
  ["M9", 662.08, 185.67], ["M9", 662.08, 191.57], ["M9", 662.08, 197.47], ["M9", 656.08, 185.67], ["M9", 656.08, 191.57], ["M9", 656.08, 197.47],
  ["M9", 650.08, 185.67], ["M9", 650.08, 191.57], ["M9", 650.08, 197.47], ["M9", 704.08, 56.07], ["M9", 704.08, 61.97], ["M9", 704.08, 67.87],
  ["M9", 698.08, 56.07], ["M9", 698.08, 61.97], ["M9", 698.08, 67.87], ["M9", 704.08, 142.47], ["M9", 704.08, 148.37], ["M9", 704.08, 154.27],
  ["M9", 698.08, 142.47], ["M9", 698.08, 148.37], ["M9", 698.08, 154.27], ["M9", 752.08, 12.87], ["M9", 752.08, 18.77], ["M9", 752.08, 24.66],
  ["M9", 746.08, 12.87], ["M9", 746.08, 18.77], ["M9", 746.08, 24.66], ["M9", 740.08, 12.87], ["M9", 740.08, 18.77], ["M9", 740.08, 24.66],
  ["M9", 752.08, 99.27], ["M9", 752.08, 105.17], ["M9", 752.08, 111.07], ["M9", 746.08, 99.27], ["M9", 746.08, 105.17], ["M9", 746.08, 111.07],
  ["M9", 740.08, 99.27], ["M9", 740.08, 105.17], ["M9", 740.08, 111.07], ["M9", 752.08, 185.67], ["M9", 752.08, 191.57], ["M9", 752.08, 197.47],
  ["M9", 746.08, 185.67], ["M9", 746.08, 191.57], ["M9", 746.08, 197.47], ["M9", 740.08, 185.67], ["M9", 740.08, 191.57], ["M9", 740.08, 197.47],
  ["M9", 794.08, 56.07], ["M9", 794.08, 61.97], ["M9", 794.08, 67.87], ["M9", 788.08, 56.07], ["M9", 788.08, 61.97], ["M9", 788.08, 67.87],
  ["M9", 794.08, 142.47], ["M9", 794.08, 148.37], ["M9", 794.08, 154.27], ["M9", 788.08, 142.47], ["M9", 788.08, 148.37], ["M9", 788.08, 154.27],
  ["M9", 842.08, 12.87], ["M9", 842.08, 18.77], ["M9", 842.08, 24.66], ["M9", 836.08, 12.87], ["M9", 836.08, 18.77], ["M9", 836.08, 24.66],
  ["M9", 842.08, 99.27], ["M9", 842.08, 105.17], ["M9", 842.08, 111.07], ["M9", 836.08, 99.27], ["M9", 836.08, 105.17], ["M9", 836.08, 111.07],
  ["M9", 842.08, 185.67], ["M9", 842.08, 191.57], ["M9", 842.08, 197.47], ["M9", 836.08, 185.67], ["M9", 836.08, 191.57], ["M9", 836.08, 197.47],
  ["M9", 890.08, 56.07], ["M9", 890.08, 61.97], ["M9", 890.08, 67.87], ["M9", 884.08, 56.07], ["M9", 884.08, 61.97], ["M9", 884.08, 67.87],
  ["M9", 878.08, 56.07], ["M9", 878.08, 61.97], ["M9", 878.08, 67.87], ["M9", 890.08, 142.47], ["M9", 890.08, 148.37], ["M9", 890.08, 154.27],
  ["M9", 884.08, 142.47], ["M9", 884.08, 148.37], ["M9", 884.08, 154.27], ["M9", 878.08, 142.47], ["M9", 878.08, 148.37], ["M9", 878.08, 154.27]
]

# written by the top's floorplan stage (flow/lib/pdn.tcl, write_bump_sources)
[power]
sources.VDD = [["M9", 26.000, 17.000], ["M9", 26.000, 25.000], ["M9", 26.000, 33.000], ["M9", 26.000, 117.000], ["M9", 26.000, 125.000], ["M9", 26.000, 133.000], ["M9", 26.000, 217.000], ["M9", 26.000, 225.000], ["M9", 26.000, 233.000], ["M9", 26.000, 317.000], ["M9", 26.000, 325.000], ["M9", 26.000, 333.000], ["M9", 26.000, 417.000], ["M9", 26.000, 425.000], ["M9", 26.000, 433.000], ["M9", 26.000, 517.000], ["M9", 26.000, 525.000], ["M9", 26.000, 533.000], ["M9", 26.000, 617.000], ["M9", 26.000, 625.000], ["M9", 26.000, 633.000], ["M9", 76.000, 67.000], ["M9", 76.000, 75.000], ["M9", 76.000, 83.000], ["M9", 76.000, 167.000], ["M9", 76.000, 175.000], ["M9", 76.000, 183.000], ["M9", 76.000, 267.000], ["M9", 76.000, 275.000], ["M9", 76.000, 283.000], ["M9", 76.000, 367.000], ["M9", 76.000, 375.000], ["M9", 76.000, 383.000], ["M9", 76.000, 467.000], ["M9", 76.000, 475.000], ["M9", 76.000, 483.000], ["M9", 76.000, 567.000], ["M9", 76.000, 575.000], ["M9", 76.000, 583.000], ["M9", 126.000, 17.000], ["M9", 126.000, 25.000], ["M9", 126.000, 33.000], ["M9", 126.000, 117.000], ["M9", 126.000, 125.000], ["M9", 126.000, 133.000], ["M9", 126.000, 217.000], ["M9", 126.000, 225.000], ["M9", 126.000, 233.000], ["M9", 126.000, 317.000], ["M9", 126.000, 325.000], ["M9", 126.000, 333.000], ["M9", 126.000, 417.000], ["M9", 126.000, 425.000], ["M9", 126.000, 433.000], ["M9", 126.000, 517.000], ["M9", 126.000, 525.000], ["M9", 126.000, 533.000], ["M9", 126.000, 617.000], ["M9", 126.000, 625.000], ["M9", 126.000, 633.000], ["M9", 176.000, 67.000], ["M9", 176.000, 75.000], ["M9", 176.000, 83.000], ["M9", 176.000, 167.000], ["M9", 176.000, 175.000], ["M9", 176.000, 183.000], ["M9", 176.000, 267.000], ["M9", 176.000, 275.000], ["M9", 176.000, 283.000], ["M9", 176.000, 367.000], ["M9", 176.000, 375.000], ["M9", 176.000, 383.000], ["M9", 176.000, 467.000], ["M9", 176.000, 475.000], ["M9", 176.000, 483.000], ["M9", 176.000, 567.000], ["M9", 176.000, 575.000], ["M9", 176.000, 583.000], ["M9", 226.000, 17.000], ["M9", 226.000, 25.000], ["M9", 226.000, 33.000], ["M9", 226.000, 117.000], ["M9", 226.000, 125.000], ["M9", 226.000, 133.000], ["M9", 226.000, 217.000], ["M9", 226.000, 225.000], ["M9", 226.000, 233.000], ["M9", 226.000, 317.000], ["M9", 226.000, 325.000], ["M9", 226.000, 333.000], ["M9", 226.000, 417.000], ["M9", 226.000, 425.000], ["M9", 226.000, 433.000], ["M9", 226.000, 517.000], ["M9", 226.000, 525.000], ["M9", 226.000, 533.000], ["M9", 226.000, 617.000], ["M9", 226.000, 625.000], ["M9", 226.000, 633.000], ["M9", 276.000, 67.000], ["M9", 276.000, 75.000], ["M9", 276.000, 83.000], ["M9", 276.000, 167.000], ["M9", 276.000, 175.000], ["M9", 276.000, 183.000], ["M9", 276.000, 267.000], ["M9", 276.000, 275.000], ["M9", 276.000, 283.000], ["M9", 276.000, 367.000], ["M9", 276.000, 375.000], ["M9", 276.000, 383.000], ["M9", 276.000, 467.000], ["M9", 276.000, 475.000], ["M9", 276.000, 483.000], ["M9", 276.000, 567.000], ["M9", 276.000, 575.000], ["M9", 276.000, 583.000], ["M9", 326.000, 17.000], ["M9", 326.000, 25.000], ["M9", 326.000, 33.000], ["M9", 326.000, 117.000], ["M9", 326.000, 125.000], ["M9", 326.000, 133.000], ["M9", 326.000, 217.000], ["M9", 326.000, 225.000], ["M9", 326.000, 233.000], ["M9", 326.000, 317.000], ["M9", 326.000, 325.000], ["M9", 326.000, 333.000], ["M9", 326.000, 417.000], ["M9", 326.000, 425.000], ["M9", 326.000, 433.000], ["M9", 326.000, 517.000], ["M9", 326.000, 525.000], ["M9", 326.000, 533.000], ["M9", 326.000, 617.000], ["M9", 326.000, 625.000], ["M9", 326.000, 633.000], ["M9", 376.000, 67.000], ["M9", 376.000, 75.000], ["M9", 376.000, 83.000], ["M9", 376.000, 167.000], ["M9", 376.000, 175.000], ["M9", 376.000, 183.000], ["M9", 376.000, 267.000], ["M9", 376.000, 275.000], ["M9", 376.000, 283.000], ["M9", 376.000, 367.000], ["M9", 376.000, 375.000], ["M9", 376.000, 383.000], ["M9", 376.000, 467.000], ["M9", 376.000, 475.000], ["M9", 376.000, 483.000], ["M9", 376.000, 567.000], ["M9", 376.000, 575.000], ["M9", 376.000, 583.000], ["M9", 426.000, 17.000], ["M9", 426.000, 25.000], ["M9", 426.000, 33.000], ["M9", 426.000, 117.000], ["M9", 426.000, 125.000], ["M9", 426.000, 133.000], ["M9", 426.000, 217.000], ["M9", 426.000, 225.000], ["M9", 426.000, 233.000], ["M9", 426.000, 317.000], ["M9", 426.000, 325.000], ["M9", 426.000, 333.000], ["M9", 426.000, 417.000], ["M9", 426.000, 425.000], ["M9", 426.000, 433.000], ["M9", 426.000, 517.000], ["M9", 426.000, 525.000], ["M9", 426.000, 533.000], ["M9", 426.000, 617.000], ["M9", 426.000, 625.000], ["M9", 426.000, 633.000], ["M9", 476.000, 67.000], ["M9", 476.000, 75.000], ["M9", 476.000, 83.000], ["M9", 476.000, 167.000], ["M9", 476.000, 175.000], ["M9", 476.000, 183.000], ["M9", 476.000, 267.000], ["M9", 476.000, 275.000], ["M9", 476.000, 283.000], ["M9", 476.000, 367.000], ["M9", 476.000, 375.000], ["M9", 476.000, 383.000], ["M9", 476.000, 467.000], ["M9", 476.000, 475.000], ["M9", 476.000, 483.000], ["M9", 476.000, 567.000], ["M9", 476.000, 575.000], ["M9", 476.000, 583.000]]
sources.VSS = [["M9", 22.400, 67.000], ["M9", 22.400, 75.000], ["M9", 22.400, 83.000], ["M9", 22.400, 167.000], ["M9", 22.400, 175.000], ["M9", 22.400, 183.000], ["M9", 22.400, 267.000], ["M9", 22.400, 275.000], ["M9", 22.400, 283.000], ["M9", 22.400, 367.000], ["M9", 22.400, 375.000], ["M9", 22.400, 383.000], ["M9", 22.400, 467.000], ["M9", 22.400, 475.000], ["M9", 22.400, 483.000], ["M9", 22.400, 567.000], ["M9", 22.400, 575.000], ["M9", 22.400, 583.000], ["M9", 72.400, 17.000], ["M9", 72.400, 25.000], ["M9", 72.400, 33.000], ["M9", 72.400, 117.000], ["M9", 72.400, 125.000], ["M9", 72.400, 133.000], ["M9", 72.400, 217.000], ["M9", 72.400, 225.000], ["M9", 72.400, 233.000], ["M9", 72.400, 317.000], ["M9", 72.400, 325.000], ["M9", 72.400, 333.000], ["M9", 72.400, 417.000], ["M9", 72.400, 425.000], ["M9", 72.400, 433.000], ["M9", 72.400, 517.000], ["M9", 72.400, 525.000], ["M9", 72.400, 533.000], ["M9", 72.400, 617.000], ["M9", 72.400, 625.000], ["M9", 72.400, 633.000], ["M9", 122.400, 67.000], ["M9", 122.400, 75.000], ["M9", 122.400, 83.000], ["M9", 122.400, 167.000], ["M9", 122.400, 175.000], ["M9", 122.400, 183.000], ["M9", 122.400, 267.000], ["M9", 122.400, 275.000], ["M9", 122.400, 283.000], ["M9", 122.400, 367.000], ["M9", 122.400, 375.000], ["M9", 122.400, 383.000], ["M9", 122.400, 467.000], ["M9", 122.400, 475.000], ["M9", 122.400, 483.000], ["M9", 122.400, 567.000], ["M9", 122.400, 575.000], ["M9", 122.400, 583.000], ["M9", 172.400, 17.000], ["M9", 172.400, 25.000], ["M9", 172.400, 33.000], ["M9", 172.400, 117.000], ["M9", 172.400, 125.000], ["M9", 172.400, 133.000], ["M9", 172.400, 217.000], ["M9", 172.400, 225.000], ["M9", 172.400, 233.000], ["M9", 172.400, 317.000], ["M9", 172.400, 325.000], ["M9", 172.400, 333.000], ["M9", 172.400, 417.000], ["M9", 172.400, 425.000], ["M9", 172.400, 433.000], ["M9", 172.400, 517.000], ["M9", 172.400, 525.000], ["M9", 172.400, 533.000], ["M9", 172.400, 617.000], ["M9", 172.400, 625.000], ["M9", 172.400, 633.000], ["M9", 222.400, 67.000], ["M9", 222.400, 75.000], ["M9", 222.400, 83.000], ["M9", 222.400, 167.000], ["M9", 222.400, 175.000], ["M9", 222.400, 183.000], ["M9", 222.400, 267.000], ["M9", 222.400, 275.000], ["M9", 222.400, 283.000], ["M9", 222.400, 367.000], ["M9", 222.400, 375.000], ["M9", 222.400, 383.000], ["M9", 222.400, 467.000], ["M9", 222.400, 475.000], ["M9", 222.400, 483.000], ["M9", 222.400, 567.000], ["M9", 222.400, 575.000], ["M9", 222.400, 583.000], ["M9", 272.400, 17.000], ["M9", 272.400, 25.000], ["M9", 272.400, 33.000], ["M9", 272.400, 117.000], ["M9", 272.400, 125.000], ["M9", 272.400, 133.000], ["M9", 272.400, 217.000], ["M9", 272.400, 225.000], ["M9", 272.400, 233.000], ["M9", 272.400, 317.000], ["M9", 272.400, 325.000], ["M9", 272.400, 333.000], ["M9", 272.400, 417.000], ["M9", 272.400, 425.000], ["M9", 272.400, 433.000], ["M9", 272.400, 517.000], ["M9", 272.400, 525.000], ["M9", 272.400, 533.000], ["M9", 272.400, 617.000], ["M9", 272.400, 625.000], ["M9", 272.400, 633.000], ["M9", 322.400, 67.000], ["M9", 322.400, 75.000], ["M9", 322.400, 83.000], ["M9", 322.400, 167.000], ["M9", 322.400, 175.000], ["M9", 322.400, 183.000], ["M9", 322.400, 267.000], ["M9", 322.400, 275.000], ["M9", 322.400, 283.000], ["M9", 322.400, 367.000], ["M9", 322.400, 375.000], ["M9", 322.400, 383.000], ["M9", 322.400, 467.000], ["M9", 322.400, 475.000], ["M9", 322.400, 483.000], ["M9", 322.400, 567.000], ["M9", 322.400, 575.000], ["M9", 322.400, 583.000], ["M9", 372.400, 17.000], ["M9", 372.400, 25.000], ["M9", 372.400, 33.000], ["M9", 372.400, 117.000], ["M9", 372.400, 125.000], ["M9", 372.400, 133.000], ["M9", 372.400, 217.000], ["M9", 372.400, 225.000], ["M9", 372.400, 233.000], ["M9", 372.400, 317.000], ["M9", 372.400, 325.000], ["M9", 372.400, 333.000], ["M9", 372.400, 417.000], ["M9", 372.400, 425.000], ["M9", 372.400, 433.000], ["M9", 372.400, 517.000], ["M9", 372.400, 525.000], ["M9", 372.400, 533.000], ["M9", 372.400, 617.000], ["M9", 372.400, 625.000], ["M9", 372.400, 633.000], ["M9", 422.400, 67.000], ["M9", 422.400, 75.000], ["M9", 422.400, 83.000], ["M9", 422.400, 167.000], ["M9", 422.400, 175.000], ["M9", 422.400, 183.000], ["M9", 422.400, 267.000], ["M9", 422.400, 275.000], ["M9", 422.400, 283.000], ["M9", 422.400, 367.000], ["M9", 422.400, 375.000], ["M9", 422.400, 383.000], ["M9", 422.400, 467.000], ["M9", 422.400, 475.000], ["M9", 422.400, 483.000], ["M9", 422.400, 567.000], ["M9", 422.400, 575.000], ["M9", 422.400, 583.000], ["M9", 472.400, 17.000], ["M9", 472.400, 25.000], ["M9", 472.400, 33.000], ["M9", 472.400, 117.000], ["M9", 472.400, 125.000], ["M9", 472.400, 133.000], ["M9", 472.400, 217.000], ["M9", 472.400, 225.000], ["M9", 472.400, 233.000], ["M9", 472.400, 317.000], ["M9", 472.400, 325.000], ["M9", 472.400, 333.000], ["M9", 472.400, 417.000], ["M9", 472.400, 425.000], ["M9", 472.400, 433.000], ["M9", 472.400, 517.000], ["M9", 472.400, 525.000], ["M9", 472.400, 533.000], ["M9", 472.400, 617.000], ["M9", 472.400, 625.000], ["M9", 472.400, 633.000]]

power.sources.VDD = [
    ["M9", 14.187, 12.800],
    ["M9", 14.187, 16.800],
    ["M9", 14.187, 20.800],
    ["M9", 14.187, 24.800],
    ["M9", 7.937, 12.800],
    ["M9", 7.937, 16.800],
    ["M9", 7.937, 20.800],
    ["M9", 7.937, 24.800],
    ["M9", 1.687, 12.800],
    ["M9", 1.687, 16.800],
    ["M9", 1.687, 20.800],
    ["M9", 1.687, 24.800],
    ["M9", 14.187, 62.800],
    ["M9", 14.187, 66.800],
    ["M9", 14.187, 70.800],
    ["M9", 14.187, 74.800],
    ["M9", 7.937, 62.800],
    ["M9", 7.937, 66.800],
    ["M9", 7.937, 70.800],
    ["M9", 7.937, 74.800],
    ["M9", 1.687, 62.800],
    ["M9", 1.687, 66.800],
    ["M9", 1.687, 70.800],
    ["M9", 1.687, 74.800],
    ["M9", 14.187, 112.800],
    ["M9", 14.187, 116.800],
    ["M9", 14.187, 120.800],
    ["M9", 14.187, 124.800],
    ["M9", 7.937, 112.800],
    ["M9", 7.937, 116.800],
    ["M9", 7.937, 120.800],
    ["M9", 7.937, 124.800],
    ["M9", 1.687, 112.800],
    ["M9", 1.687, 116.800],
    ["M9", 1.687, 120.800],
    ["M9", 1.687, 124.800],
    ["M9", 14.187, 162.800],
    ["M9", 14.187, 166.800],
    ["M9", 14.187, 170.800],
    ["M9", 14.187, 174.800],
    ["M9", 7.937, 162.800],
    ["M9", 7.937, 166.800],
    ["M9", 7.937, 170.800],
    ["M9", 7.937, 174.800],
    ["M9", 1.687, 162.800],
    ["M9", 1.687, 166.800],
    ["M9", 1.687, 170.800],
    ["M9", 1.687, 174.800],
    ["M9", 14.187, 212.800],
    ["M9", 14.187, 216.800],
    ["M9", 14.187, 220.800],
    ["M9", 14.187, 224.800],
    ["M9", 7.937, 212.800],
    ["M9", 7.937, 216.800],
    ["M9", 7.937, 220.800],
    ["M9", 7.937, 224.800],
    ["M9", 1.687, 212.800],
    ["M9", 1.687, 216.800],
    ["M9", 1.687, 220.800],
    ["M9", 1.687, 224.800],
    ["M9", 64.187, 12.800],
    ["M9", 64.187, 16.800],
    ["M9", 64.187, 20.800],
    ["M9", 64.187, 24.800],
    ["M9", 57.937, 12.800],
    ["M9", 57.937, 16.800],
    ["M9", 57.937, 20.800],
    ["M9", 57.937, 24.800],
    ["M9", 51.687, 12.800],
    ["M9", 51.687, 16.800],
    ["M9", 51.687, 20.800],
    ["M9", 51.687, 24.800],
    ["M9", 64.187, 62.800],
    ["M9", 64.187, 66.800],
    ["M9", 64.187, 70.800],
    ["M9", 64.187, 74.800],
    ["M9", 57.937, 62.800],
    ["M9", 57.937, 66.800],
    ["M9", 57.937, 70.800],
    ["M9", 57.937, 74.800],
    ["M9", 51.687, 62.800],
    ["M9", 51.687, 66.800],
    ["M9", 51.687, 70.800],
    ["M9", 51.687, 74.800],
    ["M9", 64.187, 112.800],
    ["M9", 64.187, 116.800],
    ["M9", 64.187, 120.800],
    ["M9", 64.187, 124.800],
    ["M9", 57.937, 112.800],
    ["M9", 57.937, 116.800],
    ["M9", 57.937, 120.800],
    ["M9", 57.937, 124.800],
    ["M9", 51.687, 112.800],
    ["M9", 51.687, 116.800],
    ["M9", 51.687, 120.800],
    ["M9", 51.687, 124.800],
    ["M9", 64.187, 162.800],
    ["M9", 64.187, 166.800],
    ["M9", 64.187, 170.800],
    ["M9", 64.187, 174.800],
    ["M9", 57.937, 162.800],
    ["M9", 57.937, 166.800],
    ["M9", 57.937, 170.800],
    ["M9", 57.937, 174.800],
    ["M9", 51.687, 162.800],
    ["M9", 51.687, 166.800],
    ["M9", 51.687, 170.800],
    ["M9", 51.687, 174.800],
    ["M9", 64.187, 212.800],
    ["M9", 64.187, 216.800],
    ["M9", 64.187, 220.800],
    ["M9", 64.187, 224.800],
    ["M9", 57.937, 212.800],
    ["M9", 57.937, 216.800],
    ["M9", 57.937, 220.800],
    ["M9", 57.937, 224.800],
    ["M9", 51.687, 212.800],
    ["M9", 51.687, 216.800],
    ["M9", 51.687, 220.800],
    ["M9", 51.687, 224.800],
    ["M9", 114.187, 12.800],
    ["M9", 114.187, 16.800],
    ["M9", 114.187, 20.800],
    ["M9", 114.187, 24.800],
    ["M9", 107.937, 12.800],
    ["M9", 107.937, 16.800],
    ["M9", 107.937, 20.800],
    ["M9", 107.937, 24.800],
    ["M9", 101.687, 12.800],
    ["M9", 101.687, 16.800],
    ["M9", 101.687, 20.800],
    ["M9", 101.687, 24.800],
    ["M9", 114.187, 62.800],
    ["M9", 114.187, 66.800],
    ["M9", 114.187, 70.800],
    ["M9", 114.187, 74.800],
    ["M9", 107.937, 62.800],
    ["M9", 107.937, 66.800],
    ["M9", 107.937, 70.800],
    ["M9", 107.937, 74.800],
    ["M9", 101.687, 62.800],
    ["M9", 101.687, 66.800],
    ["M9", 101.687, 70.800],
    ["M9", 101.687, 74.800],
    ["M9", 114.187, 112.800],
    ["M9", 114.187, 116.800],
    ["M9", 114.187, 120.800],
    ["M9", 114.187, 124.800],
    ["M9", 107.937, 112.800],
    ["M9", 107.937, 116.800],
    ["M9", 107.937, 120.800],
    ["M9", 107.937, 124.800],
    ["M9", 101.687, 112.800],
    ["M9", 101.687, 116.800],
    ["M9", 101.687, 120.800],
    ["M9", 101.687, 124.800],
    ["M9", 114.187, 162.800],
    ["M9", 114.187, 166.800],
    ["M9", 114.187, 170.800],
    ["M9", 114.187, 174.800],
    ["M9", 107.937, 162.800],
    ["M9", 107.937, 166.800],
    ["M9", 107.937, 170.800],
    ["M9", 107.937, 174.800],
    ["M9", 101.687, 162.800],
    ["M9", 101.687, 166.800],
    ["M9", 101.687, 170.800],
    ["M9", 101.687, 174.800],
    ["M9", 114.187, 212.800],
    ["M9", 114.187, 216.800],
    ["M9", 114.187, 220.800],
    ["M9", 114.187, 224.800],
    ["M9", 107.937, 212.800],
    ["M9", 107.937, 216.800],
    ["M9", 107.937, 220.800],
    ["M9", 107.937, 224.800],
    ["M9", 101.687, 212.800],
    ["M9", 101.687, 216.800],
    ["M9", 101.687, 220.800],
    ["M9", 101.687, 224.800],
    ["M9", 164.187, 12.800],
    ["M9", 164.187, 16.800],
    ["M9", 164.187, 20.800],
    ["M9", 164.187, 24.800],
    ["M9", 157.937, 12.800],
    ["M9", 157.937, 16.800],
    ["M9", 157.937, 20.800],
    ["M9", 157.937, 24.800],
    ["M9", 151.687, 12.800],
    ["M9", 151.687, 16.800],
    ["M9", 151.687, 20.800],
    ["M9", 151.687, 24.800],
    ["M9", 164.187, 62.800],
    ["M9", 164.187, 66.800],
    ["M9", 164.187, 70.800],
    ["M9", 164.187, 74.800],
    ["M9", 157.937, 62.800],
    ["M9", 157.937, 66.800],
    ["M9", 157.937, 70.800],
    ["M9", 157.937, 74.800],
    ["M9", 151.687, 62.800],
    ["M9", 151.687, 66.800],
    ["M9", 151.687, 70.800],
    ["M9", 151.687, 74.800],
    ["M9", 164.187, 112.800],
    ["M9", 164.187, 116.800],
    ["M9", 164.187, 120.800],
    ["M9", 164.187, 124.800],
    ["M9", 157.937, 112.800],
    ["M9", 157.937, 116.800],
    ["M9", 157.937, 120.800],
    ["M9", 157.937, 124.800],
    ["M9", 151.687, 112.800],
    ["M9", 151.687, 116.800],
    ["M9", 151.687, 120.800],
    ["M9", 151.687, 124.800],
    ["M9", 164.187, 162.800],
    ["M9", 164.187, 166.800],
    ["M9", 164.187, 170.800],
    ["M9", 164.187, 174.800],
    ["M9", 157.937, 162.800],
    ["M9", 157.937, 166.800],
    ["M9", 157.937, 170.800],
    ["M9", 157.937, 174.800],
    ["M9", 151.687, 162.800],
    ["M9", 151.687, 166.800],
    ["M9", 151.687, 170.800],
    ["M9", 151.687, 174.800],
    ["M9", 164.187, 212.800],
    ["M9", 164.187, 216.800],
    ["M9", 164.187, 220.800],
    ["M9", 164.187, 224.800],
    ["M9", 157.937, 212.800],
    ["M9", 157.937, 216.800],
    ["M9", 157.937, 220.800],
    ["M9", 157.937, 224.800],
    ["M9", 151.687, 212.800],
    ["M9", 151.687, 216.800],
    ["M9", 151.687, 220.800],
    ["M9", 151.687, 224.800],
    ["M9", 214.187, 12.800],
    ["M9", 214.187, 16.800],
    ["M9", 214.187, 20.800],
    ["M9", 214.187, 24.800],
    ["M9", 207.937, 12.800],
    ["M9", 207.937, 16.800],
    ["M9", 207.937, 20.800],
    ["M9", 207.937, 24.800],
    ["M9", 201.687, 12.800],
    ["M9", 201.687, 16.800],
    ["M9", 201.687, 20.800],
    ["M9", 201.687, 24.800],
    ["M9", 214.187, 62.800],
    ["M9", 214.187, 66.800],
    ["M9", 214.187, 70.800],
    ["M9", 214.187, 74.800],
    ["M9", 207.937, 62.800],
    ["M9", 207.937, 66.800],
    ["M9", 207.937, 70.800],
    ["M9", 207.937, 74.800],
    ["M9", 201.687, 62.800],
    ["M9", 201.687, 66.800],
    ["M9", 201.687, 70.800],
    ["M9", 201.687, 74.800],
    ["M9", 214.187, 112.800],
    ["M9", 214.187, 116.800],
    ["M9", 214.187, 120.800],
    ["M9", 214.187, 124.800],
    ["M9", 207.937, 112.800],
    ["M9", 207.937, 116.800],
    ["M9", 207.937, 120.800],
    ["M9", 207.937, 124.800],
    ["M9", 201.687, 112.800],
    ["M9", 201.687, 116.800],
    ["M9", 201.687, 120.800],
    ["M9", 201.687, 124.800],
    ["M9", 214.187, 162.800],
    ["M9", 214.187, 166.800],
    ["M9", 214.187, 170.800],
    ["M9", 214.187, 174.800],
    ["M9", 207.937, 162.800],
    ["M9", 207.937, 166.800],
    ["M9", 207.937, 170.800],
    ["M9", 207.937, 174.800],
    ["M9", 201.687, 162.800],
    ["M9", 201.687, 166.800],
    ["M9", 201.687, 170.800],
    ["M9", 201.687, 174.800],
    ["M9", 214.187, 212.800],
    ["M9", 214.187, 216.800],
    ["M9", 214.187, 220.800],
    ["M9", 214.187, 224.800],
    ["M9", 207.937, 212.800],
    ["M9", 207.937, 216.800],
    ["M9", 207.937, 220.800],
    ["M9", 207.937, 224.800],
    ["M9", 201.687, 212.800],
    ["M9", 201.687, 216.800],
    ["M9", 201.687, 220.800],
    ["M9", 201.687, 224.800],
    ["M9", 264.187, 12.800],
    ["M9", 264.187, 16.800],
    ["M9", 264.187, 20.800],
    ["M9", 264.187, 24.800],
    ["M9", 257.937, 12.800],
    ["M9", 257.937, 16.800],
    ["M9", 257.937, 20.800],
    ["M9", 257.937, 24.800],
    ["M9", 251.687, 12.800],
    ["M9", 251.687, 16.800],
    ["M9", 251.687, 20.800],
    ["M9", 251.687, 24.800],
    ["M9", 264.187, 62.800],
    ["M9", 264.187, 66.800],
    ["M9", 264.187, 70.800],
    ["M9", 264.187, 74.800],
    ["M9", 257.937, 62.800],
    ["M9", 257.937, 66.800],
    ["M9", 257.937, 70.800],
    ["M9", 257.937, 74.800],
    ["M9", 251.687, 62.800],
    ["M9", 251.687, 66.800],
    ["M9", 251.687, 70.800],
    ["M9", 251.687, 74.800],
    ["M9", 264.187, 112.800],
    ["M9", 264.187, 116.800],
    ["M9", 264.187, 120.800],
    ["M9", 264.187, 124.800],
    ["M9", 257.937, 112.800],
    ["M9", 257.937, 116.800],
    ["M9", 257.937, 120.800],
    ["M9", 257.937, 124.800],
    ["M9", 251.687, 112.800],
    ["M9", 251.687, 116.800],
    ["M9", 251.687, 120.800],
    ["M9", 251.687, 124.800],
    ["M9", 264.187, 162.800],
    ["M9", 264.187, 166.800],
    ["M9", 264.187, 170.800],
    ["M9", 264.187, 174.800],
    ["M9", 257.937, 162.800],
    ["M9", 257.937, 166.800],
    ["M9", 257.937, 170.800],
    ["M9", 257.937, 174.800],
    ["M9", 251.687, 162.800],
    ["M9", 251.687, 166.800],
    ["M9", 251.687, 170.800],
    ["M9", 251.687, 174.800],
    ["M9", 264.187, 212.800],
    ["M9", 264.187, 216.800],
    ["M9", 264.187, 220.800],
    ["M9", 264.187, 224.800],
    ["M9", 257.937, 212.800],
    ["M9", 257.937, 216.800],
    ["M9", 257.937, 220.800],
    ["M9", 257.937, 224.800],
    ["M9", 251.687, 212.800],
    ["M9", 251.687, 216.800],
    ["M9", 251.687, 220.800],
    ["M9", 251.687, 224.800],
    ["M9", 314.187, 12.800],
    ["M9", 314.187, 16.800],
    ["M9", 314.187, 20.800],
    ["M9", 314.187, 24.800],
    ["M9", 307.937, 12.800],
    ["M9", 307.937, 16.800],
    ["M9", 307.937, 20.800],
    ["M9", 307.937, 24.800],
    ["M9", 301.687, 12.800],
    ["M9", 301.687, 16.800],
    ["M9", 301.687, 20.800],
    ["M9", 301.687, 24.800],
    ["M9", 314.187, 62.800],
    ["M9", 314.187, 66.800],
    ["M9", 314.187, 70.800],
    ["M9", 314.187, 74.800],
    ["M9", 307.937, 62.800],
    ["M9", 307.937, 66.800],
    ["M9", 307.937, 70.800],
    ["M9", 307.937, 74.800],
    ["M9", 301.687, 62.800],
    ["M9", 301.687, 66.800],
    ["M9", 301.687, 70.800],
    ["M9", 301.687, 74.800],
    ["M9", 314.187, 112.800],
    ["M9", 314.187, 116.800],
    ["M9", 314.187, 120.800],
    ["M9", 314.187, 124.800],
    ["M9", 307.937, 112.800],
    ["M9", 307.937, 116.800],
    ["M9", 307.937, 120.800],
    ["M9", 307.937, 124.800],
    ["M9", 301.687, 112.800],
    ["M9", 301.687, 116.800],
    ["M9", 301.687, 120.800],
    ["M9", 301.687, 124.800],
    ["M9", 314.187, 162.800],
    ["M9", 314.187, 166.800],
    ["M9", 314.187, 170.800],
    ["M9", 314.187, 174.800],
    ["M9", 307.937, 162.800],
    ["M9", 307.937, 166.800],
    ["M9", 307.937, 170.800],
    ["M9", 307.937, 174.800],
    ["M9", 301.687, 162.800],
    ["M9", 301.687, 166.800],
    ["M9", 301.687, 170.800],
    ["M9", 301.687, 174.800],
    ["M9", 314.187, 212.800],
    ["M9", 314.187, 216.800],
    ["M9", 314.187, 220.800],
    ["M9", 314.187, 224.800],
    ["M9", 307.937, 212.800],
    ["M9", 307.937, 216.800],
    ["M9", 307.937, 220.800],
    ["M9", 307.937, 224.800],
    ["M9", 301.687, 212.800],
    ["M9", 301.687, 216.800],
    ["M9", 301.687, 220.800],
    ["M9", 301.687, 224.800],
    ["M9", 364.187, 12.800],
    ["M9", 364.187, 16.800],
    ["M9", 364.187, 20.800],
    ["M9", 364.187, 24.800],
    ["M9", 357.937, 12.800],
    ["M9", 357.937, 16.800],
    ["M9", 357.937, 20.800],
    ["M9", 357.937, 24.800],
    ["M9", 351.687, 12.800],
    ["M9", 351.687, 16.800],
    ["M9", 351.687, 20.800],
    ["M9", 351.687, 24.800],
    ["M9", 364.187, 62.800],
    ["M9", 364.187, 66.800],
    ["M9", 364.187, 70.800],
    ["M9", 364.187, 74.800],
    ["M9", 357.937, 62.800],
    ["M9", 357.937, 66.800],
    ["M9", 357.937, 70.800],
    ["M9", 357.937, 74.800],
    ["M9", 351.687, 62.800],
    ["M9", 351.687, 66.800],
    ["M9", 351.687, 70.800],
    ["M9", 351.687, 74.800],
    ["M9", 364.187, 112.800],
    ["M9", 364.187, 116.800],
    ["M9", 364.187, 120.800],
    ["M9", 364.187, 124.800],
    ["M9", 357.937, 112.800],
    ["M9", 357.937, 116.800],
    ["M9", 357.937, 120.800],
    ["M9", 357.937, 124.800],
    ["M9", 351.687, 112.800],
    ["M9", 351.687, 116.800],
    ["M9", 351.687, 120.800],
    ["M9", 351.687, 124.800],
    ["M9", 364.187, 162.800],
    ["M9", 364.187, 166.800],
    ["M9", 364.187, 170.800],
    ["M9", 364.187, 174.800],
    ["M9", 357.937, 162.800],
    ["M9", 357.937, 166.800],
    ["M9", 357.937, 170.800],
    ["M9", 357.937, 174.800],
    ["M9", 351.687, 162.800],
    ["M9", 351.687, 166.800],
    ["M9", 351.687, 170.800],
    ["M9", 351.687, 174.800],
    ["M9", 364.187, 212.800],
    ["M9", 364.187, 216.800],
    ["M9", 364.187, 220.800],
    ["M9", 364.187, 224.800],
    ["M9", 357.937, 212.800],
    ["M9", 357.937, 216.800],
    ["M9", 357.937, 220.800],
    ["M9", 357.937, 224.800],
    ["M9", 351.687, 212.800],
    ["M9", 351.687, 216.800],
    ["M9", 351.687, 220.800],
    ["M9", 351.687, 224.800],
    ["M9", 414.187, 12.800],
    ["M9", 414.187, 16.800],
    ["M9", 414.187, 20.800],
    ["M9", 414.187, 24.800],
    ["M9", 407.937, 12.800],
    ["M9", 407.937, 16.800],
    ["M9", 407.937, 20.800],
    ["M9", 407.937, 24.800],
    ["M9", 401.687, 12.800],
    ["M9", 401.687, 16.800],
    ["M9", 401.687, 20.800],
    ["M9", 401.687, 24.800],
    ["M9", 414.187, 62.800],
    ["M9", 414.187, 66.800],
    ["M9", 414.187, 70.800],
    ["M9", 414.187, 74.800],
    ["M9", 407.937, 62.800],
    ["M9", 407.937, 66.800],
    ["M9", 407.937, 70.800],
    ["M9", 407.937, 74.800],
    ["M9", 401.687, 62.800],
    ["M9", 401.687, 66.800],
    ["M9", 401.687, 70.800],
    ["M9", 401.687, 74.800],
    ["M9", 414.187, 112.800],
    ["M9", 414.187, 116.800],
    ["M9", 414.187, 120.800],
    ["M9", 414.187, 124.800],
    ["M9", 407.937, 112.800],
    ["M9", 407.937, 116.800],
    ["M9", 407.937, 120.800],
    ["M9", 407.937, 124.800],
    ["M9", 401.687, 112.800],
    ["M9", 401.687, 116.800],
    ["M9", 401.687, 120.800],
    ["M9", 401.687, 124.800],
    ["M9", 414.187, 162.800],
    ["M9", 414.187, 166.800],
    ["M9", 414.187, 170.800],
    ["M9", 414.187, 174.800],
    ["M9", 407.937, 162.800],
    ["M9", 407.937, 166.800],
    ["M9", 407.937, 170.800],
    ["M9", 407.937, 174.800],
    ["M9", 401.687, 162.800],
    ["M9", 401.687, 166.800],
    ["M9", 401.687, 170.800],
    ["M9", 401.687, 174.800],
    ["M9", 414.187, 212.800],
    ["M9", 414.187, 216.800],
    ["M9", 414.187, 220.800],
    ["M9", 414.187, 224.800],
    ["M9", 407.937, 212.800],
    ["M9", 407.937, 216.800],
    ["M9", 407.937, 220.800],
    ["M9", 407.937, 224.800],
    ["M9", 401.687, 212.800],
    ["M9", 401.687, 216.800],
    ["M9", 401.687, 220.800],
    ["M9", 401.687, 224.800],
    ["M9", 464.187, 12.800],
    ["M9", 464.187, 16.800],
    ["M9", 464.187, 20.800],
    ["M9", 464.187, 24.800],
    ["M9", 457.937, 12.800],
    ["M9", 457.937, 16.800],
    ["M9", 457.937, 20.800],
    ["M9", 457.937, 24.800],
    ["M9", 451.687, 12.800],
    ["M9", 451.687, 16.800],
    ["M9", 451.687, 20.800],
    ["M9", 451.687, 24.800],
    ["M9", 464.187, 62.800],
    ["M9", 464.187, 66.800],
    ["M9", 464.187, 70.800],
    ["M9", 464.187, 74.800],
    ["M9", 457.937, 62.800],
    ["M9", 457.937, 66.800],
    ["M9", 457.937, 70.800],
    ["M9", 457.937, 74.800],
    ["M9", 451.687, 62.800],
    ["M9", 451.687, 66.800],
    ["M9", 451.687, 70.800],
    ["M9", 451.687, 74.800],
    ["M9", 464.187, 112.800],
    ["M9", 464.187, 116.800],
    ["M9", 464.187, 120.800],
    ["M9", 464.187, 124.800],
    ["M9", 457.937, 112.800],
    ["M9", 457.937, 116.800],
    ["M9", 457.937, 120.800],
    ["M9", 457.937, 124.800],
    ["M9", 451.687, 112.800],
    ["M9", 451.687, 116.800],
    ["M9", 451.687, 120.800],
    ["M9", 451.687, 124.800],
    ["M9", 464.187, 162.800],
    ["M9", 464.187, 166.800],
    ["M9", 464.187, 170.800],
    ["M9", 464.187, 174.800],
    ["M9", 457.937, 162.800],
    ["M9", 457.937, 166.800],
    ["M9", 457.937, 170.800],
    ["M9", 457.937, 174.800],
    ["M9", 451.687, 162.800],
    ["M9", 451.687, 166.800],
    ["M9", 451.687, 170.800],
    ["M9", 451.687, 174.800],
    ["M9", 464.187, 212.800],
    ["M9", 464.187, 216.800],
    ["M9", 464.187, 220.800],
    ["M9", 464.187, 224.800],
    ["M9", 457.937, 212.800],
    ["M9", 457.937, 216.800],
    ["M9", 457.937, 220.800],
    ["M9", 457.937, 224.800],
    ["M9", 451.687, 212.800],
    ["M9", 451.687, 216.800],
    ["M9", 451.687, 220.800],
    ["M9", 451.687, 224.800],
    ["M9", 514.187, 12.800],
    ["M9", 514.187, 16.800],
    ["M9", 514.187, 20.800],
    ["M9", 514.187, 24.800],
    ["M9", 507.937, 12.800],
    ["M9", 507.937, 16.800],
    ["M9", 507.937, 20.800],
    ["M9", 507.937, 24.800],
    ["M9", 501.687, 12.800],
    ["M9", 501.687, 16.800],
    ["M9", 501.687, 20.800],
    ["M9", 501.687, 24.800],
    ["M9", 514.187, 62.800],
    ["M9", 514.187, 66.800],
    ["M9", 514.187, 70.800],
    ["M9", 514.187, 74.800],
    ["M9", 507.937, 62.800],
    ["M9", 507.937, 66.800],
    ["M9", 507.937, 70.800],
    ["M9", 507.937, 74.800],
    ["M9", 501.687, 62.800],
    ["M9", 501.687, 66.800],
    ["M9", 501.687, 70.800],
    ["M9", 501.687, 74.800],
    ["M9", 514.187, 112.800],
    ["M9", 514.187, 116.800],
    ["M9", 514.187, 120.800],
    ["M9", 514.187, 124.800],
    ["M9", 507.937, 112.800],
    ["M9", 507.937, 116.800],
    ["M9", 507.937, 120.800],
    ["M9", 507.937, 124.800],
    ["M9", 501.687, 112.800],
    ["M9", 501.687, 116.800],
    ["M9", 501.687, 120.800],
    ["M9", 501.687, 124.800],
    ["M9", 514.187, 162.800],
    ["M9", 514.187, 166.800],
    ["M9", 514.187, 170.800],
    ["M9", 514.187, 174.800],
    ["M9", 507.937, 162.800],
    ["M9", 507.937, 166.800],
    ["M9", 507.937, 170.800],
    ["M9", 507.937, 174.800],
    ["M9", 501.687, 162.800],
    ["M9", 501.687, 166.800],
    ["M9", 501.687, 170.800],
    ["M9", 501.687, 174.800],
    ["M9", 514.187, 212.800],
    ["M9", 514.187, 216.800],
    ["M9", 514.187, 220.800],
    ["M9", 514.187, 224.800],
    ["M9", 507.937, 212.800],
    ["M9", 507.937, 216.800],
    ["M9", 507.937, 220.800],
    ["M9", 507.937, 224.800],
    ["M9", 501.687, 212.800],
    ["M9", 501.687, 216.800],
    ["M9", 501.687, 220.800],
    ["M9", 501.687, 224.800],
    ["M9", 564.187, 12.800],
    ["M9", 564.187, 16.800],
    ["M9", 564.187, 20.800],
    ["M9", 564.187, 24.800],
    ["M9", 557.937, 12.800],
    ["M9", 557.937, 16.800],
    ["M9", 557.937, 20.800],
    ["M9", 557.937, 24.800],
    ["M9", 551.687, 12.800],
    ["M9", 551.687, 16.800],
    ["M9", 551.687, 20.800],
    ["M9", 551.687, 24.800],
    ["M9", 564.187, 62.800],
    ["M9", 564.187, 66.800],
    ["M9", 564.187, 70.800],
    ["M9", 564.187, 74.800],
    ["M9", 557.937, 62.800],
    ["M9", 557.937, 66.800],
    ["M9", 557.937, 70.800],
    ["M9", 557.937, 74.800],
    ["M9", 551.687, 62.800],
    ["M9", 551.687, 66.800],
    ["M9", 551.687, 70.800],
    ["M9", 551.687, 74.800],
    ["M9", 564.187, 112.800],
    ["M9", 564.187, 116.800],
    ["M9", 564.187, 120.800],
    ["M9", 564.187, 124.800],
    ["M9", 557.937, 112.800],
    ["M9", 557.937, 116.800],
    ["M9", 557.937, 120.800],
    ["M9", 557.937, 124.800],
    ["M9", 551.687, 112.800],
    ["M9", 551.687, 116.800],
    ["M9", 551.687, 120.800],
    ["M9", 551.687, 124.800],
    ["M9", 564.187, 162.800],
    ["M9", 564.187, 166.800],
    ["M9", 564.187, 170.800],
    ["M9", 564.187, 174.800],
    ["M9", 557.937, 162.800],
    ["M9", 557.937, 166.800],
    ["M9", 557.937, 170.800],
    ["M9", 557.937, 174.800],
    ["M9", 551.687, 162.800],
    ["M9", 551.687, 166.800],
    ["M9", 551.687, 170.800],
    ["M9", 551.687, 174.800],
    ["M9", 564.187, 212.800],
    ["M9", 564.187, 216.800],
    ["M9", 564.187, 220.800],
    ["M9", 564.187, 224.800],
    ["M9", 557.937, 212.800],
    ["M9", 557.937, 216.800],
    ["M9", 557.937, 220.800],
    ["M9", 557.937, 224.800],
    ["M9", 551.687, 212.800],
    ["M9", 551.687, 216.800],
    ["M9", 551.687, 220.800],
    ["M9", 551.687, 224.800],
]
power.sources.VSS = [
    ["M9", 42.312, 37.800],
    ["M9", 42.312, 41.800],
    ["M9", 42.312, 45.800],
    ["M9", 42.312, 49.800],
    ["M9", 36.062, 37.800],
    ["M9", 36.062, 41.800],
    ["M9", 36.062, 45.800],
    ["M9", 36.062, 49.800],
    ["M9", 29.812, 37.800],
    ["M9", 29.812, 41.800],
    ["M9", 29.812, 45.800],
    ["M9", 29.812, 49.800],
    ["M9", 42.312, 87.800],
    ["M9", 42.312, 91.800],
    ["M9", 42.312, 95.800],
    ["M9", 42.312, 99.800],
    ["M9", 36.062, 87.800],
    ["M9", 36.062, 91.800],
    ["M9", 36.062, 95.800],
    ["M9", 36.062, 99.800],
    ["M9", 29.812, 87.800],
    ["M9", 29.812, 91.800],
    ["M9", 29.812, 95.800],
    ["M9", 29.812, 99.800],
    ["M9", 42.312, 137.800],
    ["M9", 42.312, 141.800],
    ["M9", 42.312, 145.800],
    ["M9", 42.312, 149.800],
    ["M9", 36.062, 137.800],
    ["M9", 36.062, 141.800],
    ["M9", 36.062, 145.800],
    ["M9", 36.062, 149.800],
    ["M9", 29.812, 137.800],
    ["M9", 29.812, 141.800],
    ["M9", 29.812, 145.800],
    ["M9", 29.812, 149.800],
    ["M9", 42.312, 187.800],
    ["M9", 42.312, 191.800],
    ["M9", 42.312, 195.800],
    ["M9", 42.312, 199.800],
    ["M9", 36.062, 187.800],
    ["M9", 36.062, 191.800],
    ["M9", 36.062, 195.800],
    ["M9", 36.062, 199.800],
    ["M9", 29.812, 187.800],
    ["M9", 29.812, 191.800],
    ["M9", 29.812, 195.800],
    ["M9", 29.812, 199.800],
    ["M9", 92.312, 37.800],
    ["M9", 92.312, 41.800],
    ["M9", 92.312, 45.800],
    ["M9", 92.312, 49.800],
    ["M9", 86.062, 37.800],
    ["M9", 86.062, 41.800],
    ["M9", 86.062, 45.800],
    ["M9", 86.062, 49.800],
    ["M9", 79.812, 37.800],
    ["M9", 79.812, 41.800],
    ["M9", 79.812, 45.800],
    ["M9", 79.812, 49.800],
    ["M9", 92.312, 87.800],
    ["M9", 92.312, 91.800],
    ["M9", 92.312, 95.800],
    ["M9", 92.312, 99.800],
    ["M9", 86.062, 87.800],
    ["M9", 86.062, 91.800],
    ["M9", 86.062, 95.800],
    ["M9", 86.062, 99.800],
    ["M9", 79.812, 87.800],
    ["M9", 79.812, 91.800],
    ["M9", 79.812, 95.800],
    ["M9", 79.812, 99.800],
    ["M9", 92.312, 137.800],
    ["M9", 92.312, 141.800],
    ["M9", 92.312, 145.800],
    ["M9", 92.312, 149.800],
    ["M9", 86.062, 137.800],
    ["M9", 86.062, 141.800],
    ["M9", 86.062, 145.800],
    ["M9", 86.062, 149.800],
    ["M9", 79.812, 137.800],
    ["M9", 79.812, 141.800],
    ["M9", 79.812, 145.800],
    ["M9", 79.812, 149.800],
    ["M9", 92.312, 187.800],
    ["M9", 92.312, 191.800],
    ["M9", 92.312, 195.800],
    ["M9", 92.312, 199.800],
    ["M9", 86.062, 187.800],
    ["M9", 86.062, 191.800],
    ["M9", 86.062, 195.800],
    ["M9", 86.062, 199.800],
    ["M9", 79.812, 187.800],
    ["M9", 79.812, 191.800],
    ["M9", 79.812, 195.800],
    ["M9", 79.812, 199.800],
    ["M9", 142.312, 37.800],
    ["M9", 142.312, 41.800],
    ["M9", 142.312, 45.800],
    ["M9", 142.312, 49.800],
    ["M9", 136.062, 37.800],
    ["M9", 136.062, 41.800],
    ["M9", 136.062, 45.800],
    ["M9", 136.062, 49.800],
    ["M9", 129.812, 37.800],
    ["M9", 129.812, 41.800],
    ["M9", 129.812, 45.800],
    ["M9", 129.812, 49.800],
    ["M9", 142.312, 87.800],
    ["M9", 142.312, 91.800],
    ["M9", 142.312, 95.800],
    ["M9", 142.312, 99.800],
    ["M9", 136.062, 87.800],
    ["M9", 136.062, 91.800],
    ["M9", 136.062, 95.800],
    ["M9", 136.062, 99.800],
    ["M9", 129.812, 87.800],
    ["M9", 129.812, 91.800],
    ["M9", 129.812, 95.800],
    ["M9", 129.812, 99.800],
    ["M9", 142.312, 137.800],
    ["M9", 142.312, 141.800],
    ["M9", 142.312, 145.800],
    ["M9", 142.312, 149.800],
    ["M9", 136.062, 137.800],
    ["M9", 136.062, 141.800],
    ["M9", 136.062, 145.800],
    ["M9", 136.062, 149.800],
    ["M9", 129.812, 137.800],
    ["M9", 129.812, 141.800],
    ["M9", 129.812, 145.800],
    ["M9", 129.812, 149.800],
    ["M9", 142.312, 187.800],
    ["M9", 142.312, 191.800],
    ["M9", 142.312, 195.800],
    ["M9", 142.312, 199.800],
    ["M9", 136.062, 187.800],
    ["M9", 136.062, 191.800],
    ["M9", 136.062, 195.800],
    ["M9", 136.062, 199.800],
    ["M9", 129.812, 187.800],
    ["M9", 129.812, 191.800],
    ["M9", 129.812, 195.800],
    ["M9", 129.812, 199.800],
    ["M9", 192.312, 37.800],
    ["M9", 192.312, 41.800],
    ["M9", 192.312, 45.800],
    ["M9", 192.312, 49.800],
    ["M9", 186.062, 37.800],
    ["M9", 186.062, 41.800],
    ["M9", 186.062, 45.800],
    ["M9", 186.062, 49.800],
    ["M9", 179.812, 37.800],
    ["M9", 179.812, 41.800],
    ["M9", 179.812, 45.800],
    ["M9", 179.812, 49.800],
    ["M9", 192.312, 87.800],
    ["M9", 192.312, 91.800],
    ["M9", 192.312, 95.800],
    ["M9", 192.312, 99.800],
    ["M9", 186.062, 87.800],
    ["M9", 186.062, 91.800],
    ["M9", 186.062, 95.800],
    ["M9", 186.062, 99.800],
    ["M9", 179.812, 87.800],
    ["M9", 179.812, 91.800],
    ["M9", 179.812, 95.800],
    ["M9", 179.812, 99.800],
    ["M9", 192.312, 137.800],
    ["M9", 192.312, 141.800],
    ["M9", 192.312, 145.800],
    ["M9", 192.312, 149.800],
    ["M9", 186.062, 137.800],
    ["M9", 186.062, 141.800],
    ["M9", 186.062, 145.800],
    ["M9", 186.062, 149.800],
    ["M9", 179.812, 137.800],
    ["M9", 179.812, 141.800],
    ["M9", 179.812, 145.800],
    ["M9", 179.812, 149.800],
    ["M9", 192.312, 187.800],
    ["M9", 192.312, 191.800],
    ["M9", 192.312, 195.800],
    ["M9", 192.312, 199.800],
    ["M9", 186.062, 187.800],
    ["M9", 186.062, 191.800],
    ["M9", 186.062, 195.800],
    ["M9", 186.062, 199.800],
    ["M9", 179.812, 187.800],
    ["M9", 179.812, 191.800],
    ["M9", 179.812, 195.800],
    ["M9", 179.812, 199.800],
    ["M9", 242.312, 37.800],
    ["M9", 242.312, 41.800],
    ["M9", 242.312, 45.800],
    ["M9", 242.312, 49.800],
    ["M9", 236.062, 37.800],
    ["M9", 236.062, 41.800],
    ["M9", 236.062, 45.800],
    ["M9", 236.062, 49.800],
    ["M9", 229.812, 37.800],
    ["M9", 229.812, 41.800],
    ["M9", 229.812, 45.800],
    ["M9", 229.812, 49.800],
    ["M9", 242.312, 87.800],
    ["M9", 242.312, 91.800],
    ["M9", 242.312, 95.800],
    ["M9", 242.312, 99.800],
    ["M9", 236.062, 87.800],
    ["M9", 236.062, 91.800],
    ["M9", 236.062, 95.800],
    ["M9", 236.062, 99.800],
    ["M9", 229.812, 87.800],
    ["M9", 229.812, 91.800],
    ["M9", 229.812, 95.800],
    ["M9", 229.812, 99.800],
    ["M9", 242.312, 137.800],
    ["M9", 242.312, 141.800],
    ["M9", 242.312, 145.800],
    ["M9", 242.312, 149.800],
    ["M9", 236.062, 137.800],
    ["M9", 236.062, 141.800],
    ["M9", 236.062, 145.800],
    ["M9", 236.062, 149.800],
    ["M9", 229.812, 137.800],
    ["M9", 229.812, 141.800],
    ["M9", 229.812, 145.800],
    ["M9", 229.812, 149.800],
    ["M9", 242.312, 187.800],
    ["M9", 242.312, 191.800],
    ["M9", 242.312, 195.800],
    ["M9", 242.312, 199.800],
    ["M9", 236.062, 187.800],
    ["M9", 236.062, 191.800],
    ["M9", 236.062, 195.800],
    ["M9", 236.062, 199.800],
    ["M9", 229.812, 187.800],
    ["M9", 229.812, 191.800],
    ["M9", 229.812, 195.800],
    ["M9", 229.812, 199.800],
    ["M9", 292.312, 37.800],
    ["M9", 292.312, 41.800],
    ["M9", 292.312, 45.800],
    ["M9", 292.312, 49.800],
    ["M9", 286.062, 37.800],
    ["M9", 286.062, 41.800],
    ["M9", 286.062, 45.800],
    ["M9", 286.062, 49.800],
    ["M9", 279.812, 37.800],
    ["M9", 279.812, 41.800],
    ["M9", 279.812, 45.800],
    ["M9", 279.812, 49.800],
    ["M9", 292.312, 87.800],
    ["M9", 292.312, 91.800],
    ["M9", 292.312, 95.800],
    ["M9", 292.312, 99.800],
    ["M9", 286.062, 87.800],
    ["M9", 286.062, 91.800],
    ["M9", 286.062, 95.800],
    ["M9", 286.062, 99.800],
    ["M9", 279.812, 87.800],
    ["M9", 279.812, 91.800],
    ["M9", 279.812, 95.800],
    ["M9", 279.812, 99.800],
    ["M9", 292.312, 137.800],
    ["M9", 292.312, 141.800],
    ["M9", 292.312, 145.800],
    ["M9", 292.312, 149.800],
    ["M9", 286.062, 137.800],
    ["M9", 286.062, 141.800],
    ["M9", 286.062, 145.800],
    ["M9", 286.062, 149.800],
    ["M9", 279.812, 137.800],
    ["M9", 279.812, 141.800],
    ["M9", 279.812, 145.800],
    ["M9", 279.812, 149.800],
    ["M9", 292.312, 187.800],
    ["M9", 292.312, 191.800],
    ["M9", 292.312, 195.800],
    ["M9", 292.312, 199.800],
    ["M9", 286.062, 187.800],
    ["M9", 286.062, 191.800],
    ["M9", 286.062, 195.800],
    ["M9", 286.062, 199.800],
    ["M9", 279.812, 187.800],
    ["M9", 279.812, 191.800],
    ["M9", 279.812, 195.800],
    ["M9", 279.812, 199.800],
    ["M9", 342.312, 37.800],
    ["M9", 342.312, 41.800],
    ["M9", 342.312, 45.800],
    ["M9", 342.312, 49.800],
    ["M9", 336.062, 37.800],
    ["M9", 336.062, 41.800],
    ["M9", 336.062, 45.800],
    ["M9", 336.062, 49.800],
    ["M9", 329.812, 37.800],
    ["M9", 329.812, 41.800],
    ["M9", 329.812, 45.800],
    ["M9", 329.812, 49.800],
    ["M9", 342.312, 87.800],
    ["M9", 342.312, 91.800],
    ["M9", 342.312, 95.800],
    ["M9", 342.312, 99.800],
    ["M9", 336.062, 87.800],
    ["M9", 336.062, 91.800],
    ["M9", 336.062, 95.800],
    ["M9", 336.062, 99.800],
    ["M9", 329.812, 87.800],
    ["M9", 329.812, 91.800],
    ["M9", 329.812, 95.800],
    ["M9", 329.812, 99.800],
    ["M9", 342.312, 137.800],
    ["M9", 342.312, 141.800],
    ["M9", 342.312, 145.800],
    ["M9", 342.312, 149.800],
    ["M9", 336.062, 137.800],
    ["M9", 336.062, 141.800],
    ["M9", 336.062, 145.800],
    ["M9", 336.062, 149.800],
    ["M9", 329.812, 137.800],
    ["M9", 329.812, 141.800],
    ["M9", 329.812, 145.800],
    ["M9", 329.812, 149.800],
    ["M9", 342.312, 187.800],
    ["M9", 342.312, 191.800],
    ["M9", 342.312, 195.800],
    ["M9", 342.312, 199.800],
    ["M9", 336.062, 187.800],
    ["M9", 336.062, 191.800],
    ["M9", 336.062, 195.800],
    ["M9", 336.062, 199.800],
    ["M9", 329.812, 187.800],
    ["M9", 329.812, 191.800],
    ["M9", 329.812, 195.800],
    ["M9", 329.812, 199.800],
    ["M9", 392.312, 37.800],
    ["M9", 392.312, 41.800],
    ["M9", 392.312, 45.800],
    ["M9", 392.312, 49.800],
    ["M9", 386.062, 37.800],
    ["M9", 386.062, 41.800],
    ["M9", 386.062, 45.800],
    ["M9", 386.062, 49.800],
    ["M9", 379.812, 37.800],
    ["M9", 379.812, 41.800],
    ["M9", 379.812, 45.800],
    ["M9", 379.812, 49.800],
    ["M9", 392.312, 87.800],
    ["M9", 392.312, 91.800],
    ["M9", 392.312, 95.800],
    ["M9", 392.312, 99.800],
    ["M9", 386.062, 87.800],
    ["M9", 386.062, 91.800],
    ["M9", 386.062, 95.800],
    ["M9", 386.062, 99.800],
    ["M9", 379.812, 87.800],
    ["M9", 379.812, 91.800],
    ["M9", 379.812, 95.800],
    ["M9", 379.812, 99.800],
    ["M9", 392.312, 137.800],
    ["M9", 392.312, 141.800],
    ["M9", 392.312, 145.800],
    ["M9", 392.312, 149.800],
    ["M9", 386.062, 137.800],
    ["M9", 386.062, 141.800],
    ["M9", 386.062, 145.800],
    ["M9", 386.062, 149.800],
    ["M9", 379.812, 137.800],
    ["M9", 379.812, 141.800],
    ["M9", 379.812, 145.800],
    ["M9", 379.812, 149.800],
    ["M9", 392.312, 187.800],
    ["M9", 392.312, 191.800],
    ["M9", 392.312, 195.800],
    ["M9", 392.312, 199.800],
    ["M9", 386.062, 187.800],
    ["M9", 386.062, 191.800],
    ["M9", 386.062, 195.800],
    ["M9", 386.062, 199.800],
    ["M9", 379.812, 187.800],
    ["M9", 379.812, 191.800],
    ["M9", 379.812, 195.800],
    ["M9", 379.812, 199.800],
    ["M9", 442.312, 37.800],
    ["M9", 442.312, 41.800],
    ["M9", 442.312, 45.800],
    ["M9", 442.312, 49.800],
    ["M9", 436.062, 37.800],
    ["M9", 436.062, 41.800],
    ["M9", 436.062, 45.800],
    ["M9", 436.062, 49.800],
    ["M9", 429.812, 37.800],
    ["M9", 429.812, 41.800],
    ["M9", 429.812, 45.800],
    ["M9", 429.812, 49.800],
    ["M9", 442.312, 87.800],
    ["M9", 442.312, 91.800],
    ["M9", 442.312, 95.800],
    ["M9", 442.312, 99.800],
    ["M9", 436.062, 87.800],
    ["M9", 436.062, 91.800],
    ["M9", 436.062, 95.800],
    ["M9", 436.062, 99.800],
    ["M9", 429.812, 87.800],
    ["M9", 429.812, 91.800],
    ["M9", 429.812, 95.800],
    ["M9", 429.812, 99.800],
    ["M9", 442.312, 137.800],
    ["M9", 442.312, 141.800],
    ["M9", 442.312, 145.800],
    ["M9", 442.312, 149.800],
    ["M9", 436.062, 137.800],
    ["M9", 436.062, 141.800],
    ["M9", 436.062, 145.800],
    ["M9", 436.062, 149.800],
    ["M9", 429.812, 137.800],
    ["M9", 429.812, 141.800],
    ["M9", 429.812, 145.800],
    ["M9", 429.812, 149.800],
    ["M9", 442.312, 187.800],
    ["M9", 442.312, 191.800],
    ["M9", 442.312, 195.800],
    ["M9", 442.312, 199.800],
    ["M9", 436.062, 187.800],
    ["M9", 436.062, 191.800],
    ["M9", 436.062, 195.800],
    ["M9", 436.062, 199.800],
    ["M9", 429.812, 187.800],
    ["M9", 429.812, 191.800],
    ["M9", 429.812, 195.800],
    ["M9", 429.812, 199.800],
    ["M9", 492.312, 37.800],
    ["M9", 492.312, 41.800],
    ["M9", 492.312, 45.800],
    ["M9", 492.312, 49.800],
    ["M9", 486.062, 37.800],
    ["M9", 486.062, 41.800],
    ["M9", 486.062, 45.800],
    ["M9", 486.062, 49.800],
    ["M9", 479.812, 37.800],
    ["M9", 479.812, 41.800],
    ["M9", 479.812, 45.800],
    ["M9", 479.812, 49.800],
    ["M9", 492.312, 87.800],
    ["M9", 492.312, 91.800],
    ["M9", 492.312, 95.800],
    ["M9", 492.312, 99.800],
    ["M9", 486.062, 87.800],
    ["M9", 486.062, 91.800],
    ["M9", 486.062, 95.800],
    ["M9", 486.062, 99.800],
    ["M9", 479.812, 87.800],
    ["M9", 479.812, 91.800],
    ["M9", 479.812, 95.800],
    ["M9", 479.812, 99.800],
    ["M9", 492.312, 137.800],
    ["M9", 492.312, 141.800],
    ["M9", 492.312, 145.800],
    ["M9", 492.312, 149.800],
    ["M9", 486.062, 137.800],
    ["M9", 486.062, 141.800],
    ["M9", 486.062, 145.800],
    ["M9", 486.062, 149.800],
    ["M9", 479.812, 137.800],
    ["M9", 479.812, 141.800],
    ["M9", 479.812, 145.800],
    ["M9", 479.812, 149.800],
    ["M9", 492.312, 187.800],
    ["M9", 492.312, 191.800],
    ["M9", 492.312, 195.800],
    ["M9", 492.312, 199.800],
    ["M9", 486.062, 187.800],
    ["M9", 486.062, 191.800],
    ["M9", 486.062, 195.800],
    ["M9", 486.062, 199.800],
    ["M9", 479.812, 187.800],
    ["M9", 479.812, 191.800],
    ["M9", 479.812, 195.800],
    ["M9", 479.812, 199.800],
    ["M9", 542.312, 37.800],
    ["M9", 542.312, 41.800],
    ["M9", 542.312, 45.800],
    ["M9", 542.312, 49.800],
    ["M9", 536.062, 37.800],
    ["M9", 536.062, 41.800],
    ["M9", 536.062, 45.800],
    ["M9", 536.062, 49.800],
    ["M9", 529.812, 37.800],
    ["M9", 529.812, 41.800],
    ["M9", 529.812, 45.800],
    ["M9", 529.812, 49.800],
    ["M9", 542.312, 87.800],
    ["M9", 542.312, 91.800],
    ["M9", 542.312, 95.800],
    ["M9", 542.312, 99.800],
    ["M9", 536.062, 87.800],
    ["M9", 536.062, 91.800],
    ["M9", 536.062, 95.800],
    ["M9", 536.062, 99.800],
    ["M9", 529.812, 87.800],
    ["M9", 529.812, 91.800],
    ["M9", 529.812, 95.800],
    ["M9", 529.812, 99.800],
    ["M9", 542.312, 137.800],
    ["M9", 542.312, 141.800],
    ["M9", 542.312, 145.800],
    ["M9", 542.312, 149.800],
    ["M9", 536.062, 137.800],
    ["M9", 536.062, 141.800],
    ["M9", 536.062, 145.800],
    ["M9", 536.062, 149.800],
    ["M9", 529.812, 137.800],
    ["M9", 529.812, 141.800],
    ["M9", 529.812, 145.800],
    ["M9", 529.812, 149.800],
    ["M9", 542.312, 187.800],
    ["M9", 542.312, 191.800],
    ["M9", 542.312, 195.800],
    ["M9", 542.312, 199.800],
    ["M9", 536.062, 187.800],
    ["M9", 536.062, 191.800],
    ["M9", 536.062, 195.800],
    ["M9", 536.062, 199.800],
    ["M9", 529.812, 187.800],
    ["M9", 529.812, 191.800],
    ["M9", 529.812, 195.800],
    ["M9", 529.812, 199.800],
    ["M9", 592.312, 37.800],
    ["M9", 592.312, 41.800],
    ["M9", 592.312, 45.800],
    ["M9", 592.312, 49.800],
    ["M9", 586.062, 37.800],
    ["M9", 586.062, 41.800],
    ["M9", 586.062, 45.800],
    ["M9", 586.062, 49.800],
    ["M9", 579.812, 37.800],
    ["M9", 579.812, 41.800],
    ["M9", 579.812, 45.800],
    ["M9", 579.812, 49.800],
    ["M9", 592.312, 87.800],
    ["M9", 592.312, 91.800],
    ["M9", 592.312, 95.800],
    ["M9", 592.312, 99.800],
    ["M9", 586.062, 87.800],
    ["M9", 586.062, 91.800],
    ["M9", 586.062, 95.800],
    ["M9", 586.062, 99.800],
    ["M9", 579.812, 87.800],
    ["M9", 579.812, 91.800],
    ["M9", 579.812, 95.800],
    ["M9", 579.812, 99.800],
    ["M9", 592.312, 137.800],
    ["M9", 592.312, 141.800],
    ["M9", 592.312, 145.800],
    ["M9", 592.312, 149.800],
    ["M9", 586.062, 137.800],
    ["M9", 586.062, 141.800],
    ["M9", 586.062, 145.800],
    ["M9", 586.062, 149.800],
    ["M9", 579.812, 137.800],
    ["M9", 579.812, 141.800],
    ["M9", 579.812, 145.800],
    ["M9", 579.812, 149.800],
    ["M9", 592.312, 187.800],
    ["M9", 592.312, 191.800],
    ["M9", 592.312, 195.800],
    ["M9", 592.312, 199.800],
    ["M9", 586.062, 187.800],
    ["M9", 586.062, 191.800],
    ["M9", 586.062, 195.800],
    ["M9", 586.062, 199.800],
    ["M9", 579.812, 187.800],
    ["M9", 579.812, 191.800],
    ["M9", 579.812, 195.800],
    ["M9", 579.812, 199.800],
]

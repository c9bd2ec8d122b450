power.sources.VDD = [
    ["M9", 17.212, 6.510],
    ["M9", 17.212, 10.510],
    ["M9", 17.212, 14.510],
    ["M9", 17.212, 18.510],
    ["M9", 10.962, 6.510],
    ["M9", 10.962, 10.510],
    ["M9", 10.962, 14.510],
    ["M9", 10.962, 18.510],
    ["M9", 4.712, 6.510],
    ["M9", 4.712, 10.510],
    ["M9", 4.712, 14.510],
    ["M9", 4.712, 18.510],
    ["M9", 17.212, 56.510],
    ["M9", 17.212, 60.510],
    ["M9", 17.212, 64.510],
    ["M9", 17.212, 68.510],
    ["M9", 10.962, 56.510],
    ["M9", 10.962, 60.510],
    ["M9", 10.962, 64.510],
    ["M9", 10.962, 68.510],
    ["M9", 4.712, 56.510],
    ["M9", 4.712, 60.510],
    ["M9", 4.712, 64.510],
    ["M9", 4.712, 68.510],
    ["M9", 17.212, 106.510],
    ["M9", 17.212, 110.510],
    ["M9", 17.212, 114.510],
    ["M9", 17.212, 118.510],
    ["M9", 10.962, 106.510],
    ["M9", 10.962, 110.510],
    ["M9", 10.962, 114.510],
    ["M9", 10.962, 118.510],
    ["M9", 4.712, 106.510],
    ["M9", 4.712, 110.510],
    ["M9", 4.712, 114.510],
    ["M9", 4.712, 118.510],
    ["M9", 17.212, 156.510],
    ["M9", 17.212, 160.510],
    ["M9", 17.212, 164.510],
    ["M9", 17.212, 168.510],
    ["M9", 10.962, 156.510],
    ["M9", 10.962, 160.510],
    ["M9", 10.962, 164.510],
    ["M9", 10.962, 168.510],
    ["M9", 4.712, 156.510],
    ["M9", 4.712, 160.510],
    ["M9", 4.712, 164.510],
    ["M9", 4.712, 168.510],
    ["M9", 17.212, 206.510],
    ["M9", 17.212, 210.510],
    ["M9", 17.212, 214.510],
    ["M9", 17.212, 218.510],
    ["M9", 10.962, 206.510],
    ["M9", 10.962, 210.510],
    ["M9", 10.962, 214.510],
    ["M9", 10.962, 218.510],
    ["M9", 4.712, 206.510],
    ["M9", 4.712, 210.510],
    ["M9", 4.712, 214.510],
    ["M9", 4.712, 218.510],
    ["M9", 67.212, 6.510],
    ["M9", 67.212, 10.510],
    ["M9", 67.212, 14.510],
    ["M9", 67.212, 18.510],
    ["M9", 60.962, 6.510],
    ["M9", 60.962, 10.510],
    ["M9", 60.962, 14.510],
    ["M9", 60.962, 18.510],
    ["M9", 54.712, 6.510],
    ["M9", 54.712, 10.510],
    ["M9", 54.712, 14.510],
    ["M9", 54.712, 18.510],
    ["M9", 67.212, 56.510],
    ["M9", 67.212, 60.510],
    ["M9", 67.212, 64.510],
    ["M9", 67.212, 68.510],
    ["M9", 60.962, 56.510],
    ["M9", 60.962, 60.510],
    ["M9", 60.962, 64.510],
    ["M9", 60.962, 68.510],
    ["M9", 54.712, 56.510],
    ["M9", 54.712, 60.510],
    ["M9", 54.712, 64.510],
    ["M9", 54.712, 68.510],
    ["M9", 67.212, 106.510],
    ["M9", 67.212, 110.510],
    ["M9", 67.212, 114.510],
    ["M9", 67.212, 118.510],
    ["M9", 60.962, 106.510],
    ["M9", 60.962, 110.510],
    ["M9", 60.962, 114.510],
    ["M9", 60.962, 118.510],
    ["M9", 54.712, 106.510],
    ["M9", 54.712, 110.510],
    ["M9", 54.712, 114.510],
    ["M9", 54.712, 118.510],
    ["M9", 67.212, 156.510],
    ["M9", 67.212, 160.510],
    ["M9", 67.212, 164.510],
    ["M9", 67.212, 168.510],
    ["M9", 60.962, 156.510],
    ["M9", 60.962, 160.510],
    ["M9", 60.962, 164.510],
    ["M9", 60.962, 168.510],
    ["M9", 54.712, 156.510],
    ["M9", 54.712, 160.510],
    ["M9", 54.712, 164.510],
    ["M9", 54.712, 168.510],
    ["M9", 67.212, 206.510],
    ["M9", 67.212, 210.510],
    ["M9", 67.212, 214.510],
    ["M9", 67.212, 218.510],
    ["M9", 60.962, 206.510],
    ["M9", 60.962, 210.510],
    ["M9", 60.962, 214.510],
    ["M9", 60.962, 218.510],
    ["M9", 54.712, 206.510],
    ["M9", 54.712, 210.510],
    ["M9", 54.712, 214.510],
    ["M9", 54.712, 218.510],
    ["M9", 117.212, 6.510],
    ["M9", 117.212, 10.510],
    ["M9", 117.212, 14.510],
    ["M9", 117.212, 18.510],
    ["M9", 110.962, 6.510],
    ["M9", 110.962, 10.510],
    ["M9", 110.962, 14.510],
    ["M9", 110.962, 18.510],
    ["M9", 104.712, 6.510],
    ["M9", 104.712, 10.510],
    ["M9", 104.712, 14.510],
    ["M9", 104.712, 18.510],
    ["M9", 117.212, 56.510],
    ["M9", 117.212, 60.510],
    ["M9", 117.212, 64.510],
    ["M9", 117.212, 68.510],
    ["M9", 110.962, 56.510],
    ["M9", 110.962, 60.510],
    ["M9", 110.962, 64.510],
    ["M9", 110.962, 68.510],
    ["M9", 104.712, 56.510],
    ["M9", 104.712, 60.510],
    ["M9", 104.712, 64.510],
    ["M9", 104.712, 68.510],
    ["M9", 117.212, 106.510],
    ["M9", 117.212, 110.510],
    ["M9", 117.212, 114.510],
    ["M9", 117.212, 118.510],
    ["M9", 110.962, 106.510],
    ["M9", 110.962, 110.510],
    ["M9", 110.962, 114.510],
    ["M9", 110.962, 118.510],
    ["M9", 104.712, 106.510],
    ["M9", 104.712, 110.510],
    ["M9", 104.712, 114.510],
    ["M9", 104.712, 118.510],
    ["M9", 117.212, 156.510],
    ["M9", 117.212, 160.510],
    ["M9", 117.212, 164.510],
    ["M9", 117.212, 168.510],
    ["M9", 110.962, 156.510],
    ["M9", 110.962, 160.510],
    ["M9", 110.962, 164.510],
    ["M9", 110.962, 168.510],
    ["M9", 104.712, 156.510],
    ["M9", 104.712, 160.510],
    ["M9", 104.712, 164.510],
    ["M9", 104.712, 168.510],
    ["M9", 117.212, 206.510],
    ["M9", 117.212, 210.510],
    ["M9", 117.212, 214.510],
    ["M9", 117.212, 218.510],
    ["M9", 110.962, 206.510],
    ["M9", 110.962, 210.510],
    ["M9", 110.962, 214.510],
    ["M9", 110.962, 218.510],
    ["M9", 104.712, 206.510],
    ["M9", 104.712, 210.510],
    ["M9", 104.712, 214.510],
    ["M9", 104.712, 218.510],
    ["M9", 167.212, 6.510],
    ["M9", 167.212, 10.510],
    ["M9", 167.212, 14.510],
    ["M9", 167.212, 18.510],
    ["M9", 160.962, 6.510],
    ["M9", 160.962, 10.510],
    ["M9", 160.962, 14.510],
    ["M9", 160.962, 18.510],
    ["M9", 154.712, 6.510],
    ["M9", 154.712, 10.510],
    ["M9", 154.712, 14.510],
    ["M9", 154.712, 18.510],
    ["M9", 167.212, 56.510],
    ["M9", 167.212, 60.510],
    ["M9", 167.212, 64.510],
    ["M9", 167.212, 68.510],
    ["M9", 160.962, 56.510],
    ["M9", 160.962, 60.510],
    ["M9", 160.962, 64.510],
    ["M9", 160.962, 68.510],
    ["M9", 154.712, 56.510],
    ["M9", 154.712, 60.510],
    ["M9", 154.712, 64.510],
    ["M9", 154.712, 68.510],
    ["M9", 167.212, 106.510],
    ["M9", 167.212, 110.510],
    ["M9", 167.212, 114.510],
    ["M9", 167.212, 118.510],
    ["M9", 160.962, 106.510],
    ["M9", 160.962, 110.510],
    ["M9", 160.962, 114.510],
    ["M9", 160.962, 118.510],
    ["M9", 154.712, 106.510],
    ["M9", 154.712, 110.510],
    ["M9", 154.712, 114.510],
    ["M9", 154.712, 118.510],
    ["M9", 167.212, 156.510],
    ["M9", 167.212, 160.510],
    ["M9", 167.212, 164.510],
    ["M9", 167.212, 168.510],
    ["M9", 160.962, 156.510],
    ["M9", 160.962, 160.510],
    ["M9", 160.962, 164.510],
    ["M9", 160.962, 168.510],
    ["M9", 154.712, 156.510],
    ["M9", 154.712, 160.510],
    ["M9", 154.712, 164.510],
    ["M9", 154.712, 168.510],
    ["M9", 167.212, 206.510],
    ["M9", 167.212, 210.510],
    ["M9", 167.212, 214.510],
    ["M9", 167.212, 218.510],
    ["M9", 160.962, 206.510],
    ["M9", 160.962, 210.510],
    ["M9", 160.962, 214.510],
    ["M9", 160.962, 218.510],
    ["M9", 154.712, 206.510],
    ["M9", 154.712, 210.510],
    ["M9", 154.712, 214.510],
    ["M9", 154.712, 218.510],
    ["M9", 217.212, 6.510],
    ["M9", 217.212, 10.510],
    ["M9", 217.212, 14.510],
    ["M9", 217.212, 18.510],
    ["M9", 210.962, 6.510],
    ["M9", 210.962, 10.510],
    ["M9", 210.962, 14.510],
    ["M9", 210.962, 18.510],
    ["M9", 204.712, 6.510],
    ["M9", 204.712, 10.510],
    ["M9", 204.712, 14.510],
    ["M9", 204.712, 18.510],
    ["M9", 217.212, 56.510],
    ["M9", 217.212, 60.510],
    ["M9", 217.212, 64.510],
    ["M9", 217.212, 68.510],
    ["M9", 210.962, 56.510],
    ["M9", 210.962, 60.510],
    ["M9", 210.962, 64.510],
    ["M9", 210.962, 68.510],
    ["M9", 204.712, 56.510],
    ["M9", 204.712, 60.510],
    ["M9", 204.712, 64.510],
    ["M9", 204.712, 68.510],
    ["M9", 217.212, 106.510],
    ["M9", 217.212, 110.510],
    ["M9", 217.212, 114.510],
    ["M9", 217.212, 118.510],
    ["M9", 210.962, 106.510],
    ["M9", 210.962, 110.510],
    ["M9", 210.962, 114.510],
    ["M9", 210.962, 118.510],
    ["M9", 204.712, 106.510],
    ["M9", 204.712, 110.510],
    ["M9", 204.712, 114.510],
    ["M9", 204.712, 118.510],
    ["M9", 217.212, 156.510],
    ["M9", 217.212, 160.510],
    ["M9", 217.212, 164.510],
    ["M9", 217.212, 168.510],
    ["M9", 210.962, 156.510],
    ["M9", 210.962, 160.510],
    ["M9", 210.962, 164.510],
    ["M9", 210.962, 168.510],
    ["M9", 204.712, 156.510],
    ["M9", 204.712, 160.510],
    ["M9", 204.712, 164.510],
    ["M9", 204.712, 168.510],
    ["M9", 217.212, 206.510],
    ["M9", 217.212, 210.510],
    ["M9", 217.212, 214.510],
    ["M9", 217.212, 218.510],
    ["M9", 210.962, 206.510],
    ["M9", 210.962, 210.510],
    ["M9", 210.962, 214.510],
    ["M9", 210.962, 218.510],
    ["M9", 204.712, 206.510],
    ["M9", 204.712, 210.510],
    ["M9", 204.712, 214.510],
    ["M9", 204.712, 218.510],
    ["M9", 267.212, 6.510],
    ["M9", 267.212, 10.510],
    ["M9", 267.212, 14.510],
    ["M9", 267.212, 18.510],
    ["M9", 260.962, 6.510],
    ["M9", 260.962, 10.510],
    ["M9", 260.962, 14.510],
    ["M9", 260.962, 18.510],
    ["M9", 254.712, 6.510],
    ["M9", 254.712, 10.510],
    ["M9", 254.712, 14.510],
    ["M9", 254.712, 18.510],
    ["M9", 267.212, 56.510],
    ["M9", 267.212, 60.510],
    ["M9", 267.212, 64.510],
    ["M9", 267.212, 68.510],
    ["M9", 260.962, 56.510],
    ["M9", 260.962, 60.510],
    ["M9", 260.962, 64.510],
    ["M9", 260.962, 68.510],
    ["M9", 254.712, 56.510],
    ["M9", 254.712, 60.510],
    ["M9", 254.712, 64.510],
    ["M9", 254.712, 68.510],
    ["M9", 267.212, 106.510],
    ["M9", 267.212, 110.510],
    ["M9", 267.212, 114.510],
    ["M9", 267.212, 118.510],
    ["M9", 260.962, 106.510],
    ["M9", 260.962, 110.510],
    ["M9", 260.962, 114.510],
    ["M9", 260.962, 118.510],
    ["M9", 254.712, 106.510],
    ["M9", 254.712, 110.510],
    ["M9", 254.712, 114.510],
    ["M9", 254.712, 118.510],
    ["M9", 267.212, 156.510],
    ["M9", 267.212, 160.510],
    ["M9", 267.212, 164.510],
    ["M9", 267.212, 168.510],
    ["M9", 260.962, 156.510],
    ["M9", 260.962, 160.510],
    ["M9", 260.962, 164.510],
    ["M9", 260.962, 168.510],
    ["M9", 254.712, 156.510],
    ["M9", 254.712, 160.510],
    ["M9", 254.712, 164.510],
    ["M9", 254.712, 168.510],
    ["M9", 267.212, 206.510],
    ["M9", 267.212, 210.510],
    ["M9", 267.212, 214.510],
    ["M9", 267.212, 218.510],
    ["M9", 260.962, 206.510],
    ["M9", 260.962, 210.510],
    ["M9", 260.962, 214.510],
    ["M9", 260.962, 218.510],
    ["M9", 254.712, 206.510],
    ["M9", 254.712, 210.510],
    ["M9", 254.712, 214.510],
    ["M9", 254.712, 218.510],
    ["M9", 317.212, 6.510],
    ["M9", 317.212, 10.510],
    ["M9", 317.212, 14.510],
    ["M9", 317.212, 18.510],
    ["M9", 310.962, 6.510],
    ["M9", 310.962, 10.510],
    ["M9", 310.962, 14.510],
    ["M9", 310.962, 18.510],
    ["M9", 304.712, 6.510],
    ["M9", 304.712, 10.510],
    ["M9", 304.712, 14.510],
    ["M9", 304.712, 18.510],
    ["M9", 317.212, 56.510],
    ["M9", 317.212, 60.510],
    ["M9", 317.212, 64.510],
    ["M9", 317.212, 68.510],
    ["M9", 310.962, 56.510],
    ["M9", 310.962, 60.510],
    ["M9", 310.962, 64.510],
    ["M9", 310.962, 68.510],
    ["M9", 304.712, 56.510],
    ["M9", 304.712, 60.510],
    ["M9", 304.712, 64.510],
    ["M9", 304.712, 68.510],
    ["M9", 317.212, 106.510],
    ["M9", 317.212, 110.510],
    ["M9", 317.212, 114.510],
    ["M9", 317.212, 118.510],
    ["M9", 310.962, 106.510],
    ["M9", 310.962, 110.510],
    ["M9", 310.962, 114.510],
    ["M9", 310.962, 118.510],
    ["M9", 304.712, 106.510],
    ["M9", 304.712, 110.510],
    ["M9", 304.712, 114.510],
    ["M9", 304.712, 118.510],
    ["M9", 317.212, 156.510],
    ["M9", 317.212, 160.510],
    ["M9", 317.212, 164.510],
    ["M9", 317.212, 168.510],
    ["M9", 310.962, 156.510],
    ["M9", 310.962, 160.510],
    ["M9", 310.962, 164.510],
    ["M9", 310.962, 168.510],
    ["M9", 304.712, 156.510],
    ["M9", 304.712, 160.510],
    ["M9", 304.712, 164.510],
    ["M9", 304.712, 168.510],
    ["M9", 317.212, 206.510],
    ["M9", 317.212, 210.510],
    ["M9", 317.212, 214.510],
    ["M9", 317.212, 218.510],
    ["M9", 310.962, 206.510],
    ["M9", 310.962, 210.510],
    ["M9", 310.962, 214.510],
    ["M9", 310.962, 218.510],
    ["M9", 304.712, 206.510],
    ["M9", 304.712, 210.510],
    ["M9", 304.712, 214.510],
    ["M9", 304.712, 218.510],
    ["M9", 367.212, 6.510],
    ["M9", 367.212, 10.510],
    ["M9", 367.212, 14.510],
    ["M9", 367.212, 18.510],
    ["M9", 360.962, 6.510],
    ["M9", 360.962, 10.510],
    ["M9", 360.962, 14.510],
    ["M9", 360.962, 18.510],
    ["M9", 354.712, 6.510],
    ["M9", 354.712, 10.510],
    ["M9", 354.712, 14.510],
    ["M9", 354.712, 18.510],
    ["M9", 367.212, 56.510],
    ["M9", 367.212, 60.510],
    ["M9", 367.212, 64.510],
    ["M9", 367.212, 68.510],
    ["M9", 360.962, 56.510],
    ["M9", 360.962, 60.510],
    ["M9", 360.962, 64.510],
    ["M9", 360.962, 68.510],
    ["M9", 354.712, 56.510],
    ["M9", 354.712, 60.510],
    ["M9", 354.712, 64.510],
    ["M9", 354.712, 68.510],
    ["M9", 367.212, 106.510],
    ["M9", 367.212, 110.510],
    ["M9", 367.212, 114.510],
    ["M9", 367.212, 118.510],
    ["M9", 360.962, 106.510],
    ["M9", 360.962, 110.510],
    ["M9", 360.962, 114.510],
    ["M9", 360.962, 118.510],
    ["M9", 354.712, 106.510],
    ["M9", 354.712, 110.510],
    ["M9", 354.712, 114.510],
    ["M9", 354.712, 118.510],
    ["M9", 367.212, 156.510],
    ["M9", 367.212, 160.510],
    ["M9", 367.212, 164.510],
    ["M9", 367.212, 168.510],
    ["M9", 360.962, 156.510],
    ["M9", 360.962, 160.510],
    ["M9", 360.962, 164.510],
    ["M9", 360.962, 168.510],
    ["M9", 354.712, 156.510],
    ["M9", 354.712, 160.510],
    ["M9", 354.712, 164.510],
    ["M9", 354.712, 168.510],
    ["M9", 367.212, 206.510],
    ["M9", 367.212, 210.510],
    ["M9", 367.212, 214.510],
    ["M9", 367.212, 218.510],
    ["M9", 360.962, 206.510],
    ["M9", 360.962, 210.510],
    ["M9", 360.962, 214.510],
    ["M9", 360.962, 218.510],
    ["M9", 354.712, 206.510],
    ["M9", 354.712, 210.510],
    ["M9", 354.712, 214.510],
    ["M9", 354.712, 218.510],
    ["M9", 417.212, 6.510],
    ["M9", 417.212, 10.510],
    ["M9", 417.212, 14.510],
    ["M9", 417.212, 18.510],
    ["M9", 410.962, 6.510],
    ["M9", 410.962, 10.510],
    ["M9", 410.962, 14.510],
    ["M9", 410.962, 18.510],
    ["M9", 404.712, 6.510],
    ["M9", 404.712, 10.510],
    ["M9", 404.712, 14.510],
    ["M9", 404.712, 18.510],
    ["M9", 417.212, 56.510],
    ["M9", 417.212, 60.510],
    ["M9", 417.212, 64.510],
    ["M9", 417.212, 68.510],
    ["M9", 410.962, 56.510],
    ["M9", 410.962, 60.510],
    ["M9", 410.962, 64.510],
    ["M9", 410.962, 68.510],
    ["M9", 404.712, 56.510],
    ["M9", 404.712, 60.510],
    ["M9", 404.712, 64.510],
    ["M9", 404.712, 68.510],
    ["M9", 417.212, 106.510],
    ["M9", 417.212, 110.510],
    ["M9", 417.212, 114.510],
    ["M9", 417.212, 118.510],
    ["M9", 410.962, 106.510],
    ["M9", 410.962, 110.510],
    ["M9", 410.962, 114.510],
    ["M9", 410.962, 118.510],
    ["M9", 404.712, 106.510],
    ["M9", 404.712, 110.510],
    ["M9", 404.712, 114.510],
    ["M9", 404.712, 118.510],
    ["M9", 417.212, 156.510],
    ["M9", 417.212, 160.510],
    ["M9", 417.212, 164.510],
    ["M9", 417.212, 168.510],
    ["M9", 410.962, 156.510],
    ["M9", 410.962, 160.510],
    ["M9", 410.962, 164.510],
    ["M9", 410.962, 168.510],
    ["M9", 404.712, 156.510],
    ["M9", 404.712, 160.510],
    ["M9", 404.712, 164.510],
    ["M9", 404.712, 168.510],
    ["M9", 417.212, 206.510],
    ["M9", 417.212, 210.510],
    ["M9", 417.212, 214.510],
    ["M9", 417.212, 218.510],
    ["M9", 410.962, 206.510],
    ["M9", 410.962, 210.510],
    ["M9", 410.962, 214.510],
    ["M9", 410.962, 218.510],
    ["M9", 404.712, 206.510],
    ["M9", 404.712, 210.510],
    ["M9", 404.712, 214.510],
    ["M9", 404.712, 218.510],
    ["M9", 467.212, 6.510],
    ["M9", 467.212, 10.510],
    ["M9", 467.212, 14.510],
    ["M9", 467.212, 18.510],
    ["M9", 460.962, 6.510],
    ["M9", 460.962, 10.510],
    ["M9", 460.962, 14.510],
    ["M9", 460.962, 18.510],
    ["M9", 454.712, 6.510],
    ["M9", 454.712, 10.510],
    ["M9", 454.712, 14.510],
    ["M9", 454.712, 18.510],
    ["M9", 467.212, 56.510],
    ["M9", 467.212, 60.510],
    ["M9", 467.212, 64.510],
    ["M9", 467.212, 68.510],
    ["M9", 460.962, 56.510],
    ["M9", 460.962, 60.510],
    ["M9", 460.962, 64.510],
    ["M9", 460.962, 68.510],
    ["M9", 454.712, 56.510],
    ["M9", 454.712, 60.510],
    ["M9", 454.712, 64.510],
    ["M9", 454.712, 68.510],
    ["M9", 467.212, 106.510],
    ["M9", 467.212, 110.510],
    ["M9", 467.212, 114.510],
    ["M9", 467.212, 118.510],
    ["M9", 460.962, 106.510],
    ["M9", 460.962, 110.510],
    ["M9", 460.962, 114.510],
    ["M9", 460.962, 118.510],
    ["M9", 454.712, 106.510],
    ["M9", 454.712, 110.510],
    ["M9", 454.712, 114.510],
    ["M9", 454.712, 118.510],
    ["M9", 467.212, 156.510],
    ["M9", 467.212, 160.510],
    ["M9", 467.212, 164.510],
    ["M9", 467.212, 168.510],
    ["M9", 460.962, 156.510],
    ["M9", 460.962, 160.510],
    ["M9", 460.962, 164.510],
    ["M9", 460.962, 168.510],
    ["M9", 454.712, 156.510],
    ["M9", 454.712, 160.510],
    ["M9", 454.712, 164.510],
    ["M9", 454.712, 168.510],
    ["M9", 467.212, 206.510],
    ["M9", 467.212, 210.510],
    ["M9", 467.212, 214.510],
    ["M9", 467.212, 218.510],
    ["M9", 460.962, 206.510],
    ["M9", 460.962, 210.510],
    ["M9", 460.962, 214.510],
    ["M9", 460.962, 218.510],
    ["M9", 454.712, 206.510],
    ["M9", 454.712, 210.510],
    ["M9", 454.712, 214.510],
    ["M9", 454.712, 218.510],
    ["M9", 517.212, 6.510],
    ["M9", 517.212, 10.510],
    ["M9", 517.212, 14.510],
    ["M9", 517.212, 18.510],
    ["M9", 510.962, 6.510],
    ["M9", 510.962, 10.510],
    ["M9", 510.962, 14.510],
    ["M9", 510.962, 18.510],
    ["M9", 504.712, 6.510],
    ["M9", 504.712, 10.510],
    ["M9", 504.712, 14.510],
    ["M9", 504.712, 18.510],
    ["M9", 517.212, 56.510],
    ["M9", 517.212, 60.510],
    ["M9", 517.212, 64.510],
    ["M9", 517.212, 68.510],
    ["M9", 510.962, 56.510],
    ["M9", 510.962, 60.510],
    ["M9", 510.962, 64.510],
    ["M9", 510.962, 68.510],
    ["M9", 504.712, 56.510],
    ["M9", 504.712, 60.510],
    ["M9", 504.712, 64.510],
    ["M9", 504.712, 68.510],
    ["M9", 517.212, 106.510],
    ["M9", 517.212, 110.510],
    ["M9", 517.212, 114.510],
    ["M9", 517.212, 118.510],
    ["M9", 510.962, 106.510],
    ["M9", 510.962, 110.510],
    ["M9", 510.962, 114.510],
    ["M9", 510.962, 118.510],
    ["M9", 504.712, 106.510],
    ["M9", 504.712, 110.510],
    ["M9", 504.712, 114.510],
    ["M9", 504.712, 118.510],
    ["M9", 517.212, 156.510],
    ["M9", 517.212, 160.510],
    ["M9", 517.212, 164.510],
    ["M9", 517.212, 168.510],
    ["M9", 510.962, 156.510],
    ["M9", 510.962, 160.510],
    ["M9", 510.962, 164.510],
    ["M9", 510.962, 168.510],
    ["M9", 504.712, 156.510],
    ["M9", 504.712, 160.510],
    ["M9", 504.712, 164.510],
    ["M9", 504.712, 168.510],
    ["M9", 517.212, 206.510],
    ["M9", 517.212, 210.510],
    ["M9", 517.212, 214.510],
    ["M9", 517.212, 218.510],
    ["M9", 510.962, 206.510],
    ["M9", 510.962, 210.510],
    ["M9", 510.962, 214.510],
    ["M9", 510.962, 218.510],
    ["M9", 504.712, 206.510],
    ["M9", 504.712, 210.510],
    ["M9", 504.712, 214.510],
    ["M9", 504.712, 218.510],
    ["M9", 567.212, 6.510],
    ["M9", 567.212, 10.510],
    ["M9", 567.212, 14.510],
    ["M9", 567.212, 18.510],
    ["M9", 560.962, 6.510],
    ["M9", 560.962, 10.510],
    ["M9", 560.962, 14.510],
    ["M9", 560.962, 18.510],
    ["M9", 554.712, 6.510],
    ["M9", 554.712, 10.510],
    ["M9", 554.712, 14.510],
    ["M9", 554.712, 18.510],
    ["M9", 567.212, 56.510],
    ["M9", 567.212, 60.510],
    ["M9", 567.212, 64.510],
    ["M9", 567.212, 68.510],
    ["M9", 560.962, 56.510],
    ["M9", 560.962, 60.510],
    ["M9", 560.962, 64.510],
    ["M9", 560.962, 68.510],
    ["M9", 554.712, 56.510],
    ["M9", 554.712, 60.510],
    ["M9", 554.712, 64.510],
    ["M9", 554.712, 68.510],
    ["M9", 567.212, 106.510],
    ["M9", 567.212, 110.510],
    ["M9", 567.212, 114.510],
    ["M9", 567.212, 118.510],
    ["M9", 560.962, 106.510],
    ["M9", 560.962, 110.510],
    ["M9", 560.962, 114.510],
    ["M9", 560.962, 118.510],
    ["M9", 554.712, 106.510],
    ["M9", 554.712, 110.510],
    ["M9", 554.712, 114.510],
    ["M9", 554.712, 118.510],
    ["M9", 567.212, 156.510],
    ["M9", 567.212, 160.510],
    ["M9", 567.212, 164.510],
    ["M9", 567.212, 168.510],
    ["M9", 560.962, 156.510],
    ["M9", 560.962, 160.510],
    ["M9", 560.962, 164.510],
    ["M9", 560.962, 168.510],
    ["M9", 554.712, 156.510],
    ["M9", 554.712, 160.510],
    ["M9", 554.712, 164.510],
    ["M9", 554.712, 168.510],
    ["M9", 567.212, 206.510],
    ["M9", 567.212, 210.510],
    ["M9", 567.212, 214.510],
    ["M9", 567.212, 218.510],
    ["M9", 560.962, 206.510],
    ["M9", 560.962, 210.510],
    ["M9", 560.962, 214.510],
    ["M9", 560.962, 218.510],
    ["M9", 554.712, 206.510],
    ["M9", 554.712, 210.510],
    ["M9", 554.712, 214.510],
    ["M9", 554.712, 218.510],
    ["M9", 617.212, 6.510],
    ["M9", 617.212, 10.510],
    ["M9", 617.212, 14.510],
    ["M9", 617.212, 18.510],
    ["M9", 610.962, 6.510],
    ["M9", 610.962, 10.510],
    ["M9", 610.962, 14.510],
    ["M9", 610.962, 18.510],
    ["M9", 604.712, 6.510],
    ["M9", 604.712, 10.510],
    ["M9", 604.712, 14.510],
    ["M9", 604.712, 18.510],
    ["M9", 617.212, 56.510],
    ["M9", 617.212, 60.510],
    ["M9", 617.212, 64.510],
    ["M9", 617.212, 68.510],
    ["M9", 610.962, 56.510],
    ["M9", 610.962, 60.510],
    ["M9", 610.962, 64.510],
    ["M9", 610.962, 68.510],
    ["M9", 604.712, 56.510],
    ["M9", 604.712, 60.510],
    ["M9", 604.712, 64.510],
    ["M9", 604.712, 68.510],
    ["M9", 617.212, 106.510],
    ["M9", 617.212, 110.510],
    ["M9", 617.212, 114.510],
    ["M9", 617.212, 118.510],
    ["M9", 610.962, 106.510],
    ["M9", 610.962, 110.510],
    ["M9", 610.962, 114.510],
    ["M9", 610.962, 118.510],
    ["M9", 604.712, 106.510],
    ["M9", 604.712, 110.510],
    ["M9", 604.712, 114.510],
    ["M9", 604.712, 118.510],
    ["M9", 617.212, 156.510],
    ["M9", 617.212, 160.510],
    ["M9", 617.212, 164.510],
    ["M9", 617.212, 168.510],
    ["M9", 610.962, 156.510],
    ["M9", 610.962, 160.510],
    ["M9", 610.962, 164.510],
    ["M9", 610.962, 168.510],
    ["M9", 604.712, 156.510],
    ["M9", 604.712, 160.510],
    ["M9", 604.712, 164.510],
    ["M9", 604.712, 168.510],
    ["M9", 617.212, 206.510],
    ["M9", 617.212, 210.510],
    ["M9", 617.212, 214.510],
    ["M9", 617.212, 218.510],
    ["M9", 610.962, 206.510],
    ["M9", 610.962, 210.510],
    ["M9", 610.962, 214.510],
    ["M9", 610.962, 218.510],
    ["M9", 604.712, 206.510],
    ["M9", 604.712, 210.510],
    ["M9", 604.712, 214.510],
    ["M9", 604.712, 218.510],
]
power.sources.VSS = [
    ["M9", 45.337, 31.510],
    ["M9", 45.337, 35.510],
    ["M9", 45.337, 39.510],
    ["M9", 45.337, 43.510],
    ["M9", 39.087, 31.510],
    ["M9", 39.087, 35.510],
    ["M9", 39.087, 39.510],
    ["M9", 39.087, 43.510],
    ["M9", 32.837, 31.510],
    ["M9", 32.837, 35.510],
    ["M9", 32.837, 39.510],
    ["M9", 32.837, 43.510],
    ["M9", 45.337, 81.510],
    ["M9", 45.337, 85.510],
    ["M9", 45.337, 89.510],
    ["M9", 45.337, 93.510],
    ["M9", 39.087, 81.510],
    ["M9", 39.087, 85.510],
    ["M9", 39.087, 89.510],
    ["M9", 39.087, 93.510],
    ["M9", 32.837, 81.510],
    ["M9", 32.837, 85.510],
    ["M9", 32.837, 89.510],
    ["M9", 32.837, 93.510],
    ["M9", 45.337, 131.510],
    ["M9", 45.337, 135.510],
    ["M9", 45.337, 139.510],
    ["M9", 45.337, 143.510],
    ["M9", 39.087, 131.510],
    ["M9", 39.087, 135.510],
    ["M9", 39.087, 139.510],
    ["M9", 39.087, 143.510],
    ["M9", 32.837, 131.510],
    ["M9", 32.837, 135.510],
    ["M9", 32.837, 139.510],
    ["M9", 32.837, 143.510],
    ["M9", 45.337, 181.510],
    ["M9", 45.337, 185.510],
    ["M9", 45.337, 189.510],
    ["M9", 45.337, 193.510],
    ["M9", 39.087, 181.510],
    ["M9", 39.087, 185.510],
    ["M9", 39.087, 189.510],
    ["M9", 39.087, 193.510],
    ["M9", 32.837, 181.510],
    ["M9", 32.837, 185.510],
    ["M9", 32.837, 189.510],
    ["M9", 32.837, 193.510],
    ["M9", 45.337, 231.510],
    ["M9", 45.337, 235.510],
    ["M9", 45.337, 239.510],
    ["M9", 45.337, 243.510],
    ["M9", 39.087, 231.510],
    ["M9", 39.087, 235.510],
    ["M9", 39.087, 239.510],
    ["M9", 39.087, 243.510],
    ["M9", 32.837, 231.510],
    ["M9", 32.837, 235.510],
    ["M9", 32.837, 239.510],
    ["M9", 32.837, 243.510],
    ["M9", 95.337, 31.510],
    ["M9", 95.337, 35.510],
    ["M9", 95.337, 39.510],
    ["M9", 95.337, 43.510],
    ["M9", 89.087, 31.510],
    ["M9", 89.087, 35.510],
    ["M9", 89.087, 39.510],
    ["M9", 89.087, 43.510],
    ["M9", 82.837, 31.510],
    ["M9", 82.837, 35.510],
    ["M9", 82.837, 39.510],
    ["M9", 82.837, 43.510],
    ["M9", 95.337, 81.510],
    ["M9", 95.337, 85.510],
    ["M9", 95.337, 89.510],
    ["M9", 95.337, 93.510],
    ["M9", 89.087, 81.510],
    ["M9", 89.087, 85.510],
    ["M9", 89.087, 89.510],
    ["M9", 89.087, 93.510],
    ["M9", 82.837, 81.510],
    ["M9", 82.837, 85.510],
    ["M9", 82.837, 89.510],
    ["M9", 82.837, 93.510],
    ["M9", 95.337, 131.510],
    ["M9", 95.337, 135.510],
    ["M9", 95.337, 139.510],
    ["M9", 95.337, 143.510],
    ["M9", 89.087, 131.510],
    ["M9", 89.087, 135.510],
    ["M9", 89.087, 139.510],
    ["M9", 89.087, 143.510],
    ["M9", 82.837, 131.510],
    ["M9", 82.837, 135.510],
    ["M9", 82.837, 139.510],
    ["M9", 82.837, 143.510],
    ["M9", 95.337, 181.510],
    ["M9", 95.337, 185.510],
    ["M9", 95.337, 189.510],
    ["M9", 95.337, 193.510],
    ["M9", 89.087, 181.510],
    ["M9", 89.087, 185.510],
    ["M9", 89.087, 189.510],
    ["M9", 89.087, 193.510],
    ["M9", 82.837, 181.510],
    ["M9", 82.837, 185.510],
    ["M9", 82.837, 189.510],
    ["M9", 82.837, 193.510],
    ["M9", 95.337, 231.510],
    ["M9", 95.337, 235.510],
    ["M9", 95.337, 239.510],
    ["M9", 95.337, 243.510],
    ["M9", 89.087, 231.510],
    ["M9", 89.087, 235.510],
    ["M9", 89.087, 239.510],
    ["M9", 89.087, 243.510],
    ["M9", 82.837, 231.510],
    ["M9", 82.837, 235.510],
    ["M9", 82.837, 239.510],
    ["M9", 82.837, 243.510],
    ["M9", 145.337, 31.510],
    ["M9", 145.337, 35.510],
    ["M9", 145.337, 39.510],
    ["M9", 145.337, 43.510],
    ["M9", 139.087, 31.510],
    ["M9", 139.087, 35.510],
    ["M9", 139.087, 39.510],
    ["M9", 139.087, 43.510],
    ["M9", 132.837, 31.510],
    ["M9", 132.837, 35.510],
    ["M9", 132.837, 39.510],
    ["M9", 132.837, 43.510],
    ["M9", 145.337, 81.510],
    ["M9", 145.337, 85.510],
    ["M9", 145.337, 89.510],
    ["M9", 145.337, 93.510],
    ["M9", 139.087, 81.510],
    ["M9", 139.087, 85.510],
    ["M9", 139.087, 89.510],
    ["M9", 139.087, 93.510],
    ["M9", 132.837, 81.510],
    ["M9", 132.837, 85.510],
    ["M9", 132.837, 89.510],
    ["M9", 132.837, 93.510],
    ["M9", 145.337, 131.510],
    ["M9", 145.337, 135.510],
    ["M9", 145.337, 139.510],
    ["M9", 145.337, 143.510],
    ["M9", 139.087, 131.510],
    ["M9", 139.087, 135.510],
    ["M9", 139.087, 139.510],
    ["M9", 139.087, 143.510],
    ["M9", 132.837, 131.510],
    ["M9", 132.837, 135.510],
    ["M9", 132.837, 139.510],
    ["M9", 132.837, 143.510],
    ["M9", 145.337, 181.510],
    ["M9", 145.337, 185.510],
    ["M9", 145.337, 189.510],
    ["M9", 145.337, 193.510],
    ["M9", 139.087, 181.510],
    ["M9", 139.087, 185.510],
    ["M9", 139.087, 189.510],
    ["M9", 139.087, 193.510],
    ["M9", 132.837, 181.510],
    ["M9", 132.837, 185.510],
    ["M9", 132.837, 189.510],
    ["M9", 132.837, 193.510],
    ["M9", 145.337, 231.510],
    ["M9", 145.337, 235.510],
    ["M9", 145.337, 239.510],
    ["M9", 145.337, 243.510],
    ["M9", 139.087, 231.510],
    ["M9", 139.087, 235.510],
    ["M9", 139.087, 239.510],
    ["M9", 139.087, 243.510],
    ["M9", 132.837, 231.510],
    ["M9", 132.837, 235.510],
    ["M9", 132.837, 239.510],
    ["M9", 132.837, 243.510],
    ["M9", 195.337, 31.510],
    ["M9", 195.337, 35.510],
    ["M9", 195.337, 39.510],
    ["M9", 195.337, 43.510],
    ["M9", 189.087, 31.510],
    ["M9", 189.087, 35.510],
    ["M9", 189.087, 39.510],
    ["M9", 189.087, 43.510],
    ["M9", 182.837, 31.510],
    ["M9", 182.837, 35.510],
    ["M9", 182.837, 39.510],
    ["M9", 182.837, 43.510],
    ["M9", 195.337, 81.510],
    ["M9", 195.337, 85.510],
    ["M9", 195.337, 89.510],
    ["M9", 195.337, 93.510],
    ["M9", 189.087, 81.510],
    ["M9", 189.087, 85.510],
    ["M9", 189.087, 89.510],
    ["M9", 189.087, 93.510],
    ["M9", 182.837, 81.510],
    ["M9", 182.837, 85.510],
    ["M9", 182.837, 89.510],
    ["M9", 182.837, 93.510],
    ["M9", 195.337, 131.510],
    ["M9", 195.337, 135.510],
    ["M9", 195.337, 139.510],
    ["M9", 195.337, 143.510],
    ["M9", 189.087, 131.510],
    ["M9", 189.087, 135.510],
    ["M9", 189.087, 139.510],
    ["M9", 189.087, 143.510],
    ["M9", 182.837, 131.510],
    ["M9", 182.837, 135.510],
    ["M9", 182.837, 139.510],
    ["M9", 182.837, 143.510],
    ["M9", 195.337, 181.510],
    ["M9", 195.337, 185.510],
    ["M9", 195.337, 189.510],
    ["M9", 195.337, 193.510],
    ["M9", 189.087, 181.510],
    ["M9", 189.087, 185.510],
    ["M9", 189.087, 189.510],
    ["M9", 189.087, 193.510],
    ["M9", 182.837, 181.510],
    ["M9", 182.837, 185.510],
    ["M9", 182.837, 189.510],
    ["M9", 182.837, 193.510],
    ["M9", 195.337, 231.510],
    ["M9", 195.337, 235.510],
    ["M9", 195.337, 239.510],
    ["M9", 195.337, 243.510],
    ["M9", 189.087, 231.510],
    ["M9", 189.087, 235.510],
    ["M9", 189.087, 239.510],
    ["M9", 189.087, 243.510],
    ["M9", 182.837, 231.510],
    ["M9", 182.837, 235.510],
    ["M9", 182.837, 239.510],
    ["M9", 182.837, 243.510],
    ["M9", 245.337, 31.510],
    ["M9", 245.337, 35.510],
    ["M9", 245.337, 39.510],
    ["M9", 245.337, 43.510],
    ["M9", 239.087, 31.510],
    ["M9", 239.087, 35.510],
    ["M9", 239.087, 39.510],
    ["M9", 239.087, 43.510],
    ["M9", 232.837, 31.510],
    ["M9", 232.837, 35.510],
    ["M9", 232.837, 39.510],
    ["M9", 232.837, 43.510],
    ["M9", 245.337, 81.510],
    ["M9", 245.337, 85.510],
    ["M9", 245.337, 89.510],
    ["M9", 245.337, 93.510],
    ["M9", 239.087, 81.510],
    ["M9", 239.087, 85.510],
    ["M9", 239.087, 89.510],
    ["M9", 239.087, 93.510],
    ["M9", 232.837, 81.510],
    ["M9", 232.837, 85.510],
    ["M9", 232.837, 89.510],
    ["M9", 232.837, 93.510],
    ["M9", 245.337, 131.510],
    ["M9", 245.337, 135.510],
    ["M9", 245.337, 139.510],
    ["M9", 245.337, 143.510],
    ["M9", 239.087, 131.510],
    ["M9", 239.087, 135.510],
    ["M9", 239.087, 139.510],
    ["M9", 239.087, 143.510],
    ["M9", 232.837, 131.510],
    ["M9", 232.837, 135.510],
    ["M9", 232.837, 139.510],
    ["M9", 232.837, 143.510],
    ["M9", 245.337, 181.510],
    ["M9", 245.337, 185.510],
    ["M9", 245.337, 189.510],
    ["M9", 245.337, 193.510],
    ["M9", 239.087, 181.510],
    ["M9", 239.087, 185.510],
    ["M9", 239.087, 189.510],
    ["M9", 239.087, 193.510],
    ["M9", 232.837, 181.510],
    ["M9", 232.837, 185.510],
    ["M9", 232.837, 189.510],
    ["M9", 232.837, 193.510],
    ["M9", 245.337, 231.510],
    ["M9", 245.337, 235.510],
    ["M9", 245.337, 239.510],
    ["M9", 245.337, 243.510],
    ["M9", 239.087, 231.510],
    ["M9", 239.087, 235.510],
    ["M9", 239.087, 239.510],
    ["M9", 239.087, 243.510],
    ["M9", 232.837, 231.510],
    ["M9", 232.837, 235.510],
    ["M9", 232.837, 239.510],
    ["M9", 232.837, 243.510],
    ["M9", 295.337, 31.510],
    ["M9", 295.337, 35.510],
    ["M9", 295.337, 39.510],
    ["M9", 295.337, 43.510],
    ["M9", 289.087, 31.510],
    ["M9", 289.087, 35.510],
    ["M9", 289.087, 39.510],
    ["M9", 289.087, 43.510],
    ["M9", 282.837, 31.510],
    ["M9", 282.837, 35.510],
    ["M9", 282.837, 39.510],
    ["M9", 282.837, 43.510],
    ["M9", 295.337, 81.510],
    ["M9", 295.337, 85.510],
    ["M9", 295.337, 89.510],
    ["M9", 295.337, 93.510],
    ["M9", 289.087, 81.510],
    ["M9", 289.087, 85.510],
    ["M9", 289.087, 89.510],
    ["M9", 289.087, 93.510],
    ["M9", 282.837, 81.510],
    ["M9", 282.837, 85.510],
    ["M9", 282.837, 89.510],
    ["M9", 282.837, 93.510],
    ["M9", 295.337, 131.510],
    ["M9", 295.337, 135.510],
    ["M9", 295.337, 139.510],
    ["M9", 295.337, 143.510],
    ["M9", 289.087, 131.510],
    ["M9", 289.087, 135.510],
    ["M9", 289.087, 139.510],
    ["M9", 289.087, 143.510],
    ["M9", 282.837, 131.510],
    ["M9", 282.837, 135.510],
    ["M9", 282.837, 139.510],
    ["M9", 282.837, 143.510],
    ["M9", 295.337, 181.510],
    ["M9", 295.337, 185.510],
    ["M9", 295.337, 189.510],
    ["M9", 295.337, 193.510],
    ["M9", 289.087, 181.510],
    ["M9", 289.087, 185.510],
    ["M9", 289.087, 189.510],
    ["M9", 289.087, 193.510],
    ["M9", 282.837, 181.510],
    ["M9", 282.837, 185.510],
    ["M9", 282.837, 189.510],
    ["M9", 282.837, 193.510],
    ["M9", 295.337, 231.510],
    ["M9", 295.337, 235.510],
    ["M9", 295.337, 239.510],
    ["M9", 295.337, 243.510],
    ["M9", 289.087, 231.510],
    ["M9", 289.087, 235.510],
    ["M9", 289.087, 239.510],
    ["M9", 289.087, 243.510],
    ["M9", 282.837, 231.510],
    ["M9", 282.837, 235.510],
    ["M9", 282.837, 239.510],
    ["M9", 282.837, 243.510],
    ["M9", 345.337, 31.510],
    ["M9", 345.337, 35.510],
    ["M9", 345.337, 39.510],
    ["M9", 345.337, 43.510],
    ["M9", 339.087, 31.510],
    ["M9", 339.087, 35.510],
    ["M9", 339.087, 39.510],
    ["M9", 339.087, 43.510],
    ["M9", 332.837, 31.510],
    ["M9", 332.837, 35.510],
    ["M9", 332.837, 39.510],
    ["M9", 332.837, 43.510],
    ["M9", 345.337, 81.510],
    ["M9", 345.337, 85.510],
    ["M9", 345.337, 89.510],
    ["M9", 345.337, 93.510],
    ["M9", 339.087, 81.510],
    ["M9", 339.087, 85.510],
    ["M9", 339.087, 89.510],
    ["M9", 339.087, 93.510],
    ["M9", 332.837, 81.510],
    ["M9", 332.837, 85.510],
    ["M9", 332.837, 89.510],
    ["M9", 332.837, 93.510],
    ["M9", 345.337, 131.510],
    ["M9", 345.337, 135.510],
    ["M9", 345.337, 139.510],
    ["M9", 345.337, 143.510],
    ["M9", 339.087, 131.510],
    ["M9", 339.087, 135.510],
    ["M9", 339.087, 139.510],
    ["M9", 339.087, 143.510],
    ["M9", 332.837, 131.510],
    ["M9", 332.837, 135.510],
    ["M9", 332.837, 139.510],
    ["M9", 332.837, 143.510],
    ["M9", 345.337, 181.510],
    ["M9", 345.337, 185.510],
    ["M9", 345.337, 189.510],
    ["M9", 345.337, 193.510],
    ["M9", 339.087, 181.510],
    ["M9", 339.087, 185.510],
    ["M9", 339.087, 189.510],
    ["M9", 339.087, 193.510],
    ["M9", 332.837, 181.510],
    ["M9", 332.837, 185.510],
    ["M9", 332.837, 189.510],
    ["M9", 332.837, 193.510],
    ["M9", 345.337, 231.510],
    ["M9", 345.337, 235.510],
    ["M9", 345.337, 239.510],
    ["M9", 345.337, 243.510],
    ["M9", 339.087, 231.510],
    ["M9", 339.087, 235.510],
    ["M9", 339.087, 239.510],
    ["M9", 339.087, 243.510],
    ["M9", 332.837, 231.510],
    ["M9", 332.837, 235.510],
    ["M9", 332.837, 239.510],
    ["M9", 332.837, 243.510],
    ["M9", 395.337, 31.510],
    ["M9", 395.337, 35.510],
    ["M9", 395.337, 39.510],
    ["M9", 395.337, 43.510],
    ["M9", 389.087, 31.510],
    ["M9", 389.087, 35.510],
    ["M9", 389.087, 39.510],
    ["M9", 389.087, 43.510],
    ["M9", 382.837, 31.510],
    ["M9", 382.837, 35.510],
    ["M9", 382.837, 39.510],
    ["M9", 382.837, 43.510],
    ["M9", 395.337, 81.510],
    ["M9", 395.337, 85.510],
    ["M9", 395.337, 89.510],
    ["M9", 395.337, 93.510],
    ["M9", 389.087, 81.510],
    ["M9", 389.087, 85.510],
    ["M9", 389.087, 89.510],
    ["M9", 389.087, 93.510],
    ["M9", 382.837, 81.510],
    ["M9", 382.837, 85.510],
    ["M9", 382.837, 89.510],
    ["M9", 382.837, 93.510],
    ["M9", 395.337, 131.510],
    ["M9", 395.337, 135.510],
    ["M9", 395.337, 139.510],
    ["M9", 395.337, 143.510],
    ["M9", 389.087, 131.510],
    ["M9", 389.087, 135.510],
    ["M9", 389.087, 139.510],
    ["M9", 389.087, 143.510],
    ["M9", 382.837, 131.510],
    ["M9", 382.837, 135.510],
    ["M9", 382.837, 139.510],
    ["M9", 382.837, 143.510],
    ["M9", 395.337, 181.510],
    ["M9", 395.337, 185.510],
    ["M9", 395.337, 189.510],
    ["M9", 395.337, 193.510],
    ["M9", 389.087, 181.510],
    ["M9", 389.087, 185.510],
    ["M9", 389.087, 189.510],
    ["M9", 389.087, 193.510],
    ["M9", 382.837, 181.510],
    ["M9", 382.837, 185.510],
    ["M9", 382.837, 189.510],
    ["M9", 382.837, 193.510],
    ["M9", 395.337, 231.510],
    ["M9", 395.337, 235.510],
    ["M9", 395.337, 239.510],
    ["M9", 395.337, 243.510],
    ["M9", 389.087, 231.510],
    ["M9", 389.087, 235.510],
    ["M9", 389.087, 239.510],
    ["M9", 389.087, 243.510],
    ["M9", 382.837, 231.510],
    ["M9", 382.837, 235.510],
    ["M9", 382.837, 239.510],
    ["M9", 382.837, 243.510],
    ["M9", 445.337, 31.510],
    ["M9", 445.337, 35.510],
    ["M9", 445.337, 39.510],
    ["M9", 445.337, 43.510],
    ["M9", 439.087, 31.510],
    ["M9", 439.087, 35.510],
    ["M9", 439.087, 39.510],
    ["M9", 439.087, 43.510],
    ["M9", 432.837, 31.510],
    ["M9", 432.837, 35.510],
    ["M9", 432.837, 39.510],
    ["M9", 432.837, 43.510],
    ["M9", 445.337, 81.510],
    ["M9", 445.337, 85.510],
    ["M9", 445.337, 89.510],
    ["M9", 445.337, 93.510],
    ["M9", 439.087, 81.510],
    ["M9", 439.087, 85.510],
    ["M9", 439.087, 89.510],
    ["M9", 439.087, 93.510],
    ["M9", 432.837, 81.510],
    ["M9", 432.837, 85.510],
    ["M9", 432.837, 89.510],
    ["M9", 432.837, 93.510],
    ["M9", 445.337, 131.510],
    ["M9", 445.337, 135.510],
    ["M9", 445.337, 139.510],
    ["M9", 445.337, 143.510],
    ["M9", 439.087, 131.510],
    ["M9", 439.087, 135.510],
    ["M9", 439.087, 139.510],
    ["M9", 439.087, 143.510],
    ["M9", 432.837, 131.510],
    ["M9", 432.837, 135.510],
    ["M9", 432.837, 139.510],
    ["M9", 432.837, 143.510],
    ["M9", 445.337, 181.510],
    ["M9", 445.337, 185.510],
    ["M9", 445.337, 189.510],
    ["M9", 445.337, 193.510],
    ["M9", 439.087, 181.510],
    ["M9", 439.087, 185.510],
    ["M9", 439.087, 189.510],
    ["M9", 439.087, 193.510],
    ["M9", 432.837, 181.510],
    ["M9", 432.837, 185.510],
    ["M9", 432.837, 189.510],
    ["M9", 432.837, 193.510],
    ["M9", 445.337, 231.510],
    ["M9", 445.337, 235.510],
    ["M9", 445.337, 239.510],
    ["M9", 445.337, 243.510],
    ["M9", 439.087, 231.510],
    ["M9", 439.087, 235.510],
    ["M9", 439.087, 239.510],
    ["M9", 439.087, 243.510],
    ["M9", 432.837, 231.510],
    ["M9", 432.837, 235.510],
    ["M9", 432.837, 239.510],
    ["M9", 432.837, 243.510],
    ["M9", 495.337, 31.510],
    ["M9", 495.337, 35.510],
    ["M9", 495.337, 39.510],
    ["M9", 495.337, 43.510],
    ["M9", 489.087, 31.510],
    ["M9", 489.087, 35.510],
    ["M9", 489.087, 39.510],
    ["M9", 489.087, 43.510],
    ["M9", 482.837, 31.510],
    ["M9", 482.837, 35.510],
    ["M9", 482.837, 39.510],
    ["M9", 482.837, 43.510],
    ["M9", 495.337, 81.510],
    ["M9", 495.337, 85.510],
    ["M9", 495.337, 89.510],
    ["M9", 495.337, 93.510],
    ["M9", 489.087, 81.510],
    ["M9", 489.087, 85.510],
    ["M9", 489.087, 89.510],
    ["M9", 489.087, 93.510],
    ["M9", 482.837, 81.510],
    ["M9", 482.837, 85.510],
    ["M9", 482.837, 89.510],
    ["M9", 482.837, 93.510],
    ["M9", 495.337, 131.510],
    ["M9", 495.337, 135.510],
    ["M9", 495.337, 139.510],
    ["M9", 495.337, 143.510],
    ["M9", 489.087, 131.510],
    ["M9", 489.087, 135.510],
    ["M9", 489.087, 139.510],
    ["M9", 489.087, 143.510],
    ["M9", 482.837, 131.510],
    ["M9", 482.837, 135.510],
    ["M9", 482.837, 139.510],
    ["M9", 482.837, 143.510],
    ["M9", 495.337, 181.510],
    ["M9", 495.337, 185.510],
    ["M9", 495.337, 189.510],
    ["M9", 495.337, 193.510],
    ["M9", 489.087, 181.510],
    ["M9", 489.087, 185.510],
    ["M9", 489.087, 189.510],
    ["M9", 489.087, 193.510],
    ["M9", 482.837, 181.510],
    ["M9", 482.837, 185.510],
    ["M9", 482.837, 189.510],
    ["M9", 482.837, 193.510],
    ["M9", 495.337, 231.510],
    ["M9", 495.337, 235.510],
    ["M9", 495.337, 239.510],
    ["M9", 495.337, 243.510],
    ["M9", 489.087, 231.510],
    ["M9", 489.087, 235.510],
    ["M9", 489.087, 239.510],
    ["M9", 489.087, 243.510],
    ["M9", 482.837, 231.510],
    ["M9", 482.837, 235.510],
    ["M9", 482.837, 239.510],
    ["M9", 482.837, 243.510],
    ["M9", 545.337, 31.510],
    ["M9", 545.337, 35.510],
    ["M9", 545.337, 39.510],
    ["M9", 545.337, 43.510],
    ["M9", 539.087, 31.510],
    ["M9", 539.087, 35.510],
    ["M9", 539.087, 39.510],
    ["M9", 539.087, 43.510],
    ["M9", 532.837, 31.510],
    ["M9", 532.837, 35.510],
    ["M9", 532.837, 39.510],
    ["M9", 532.837, 43.510],
    ["M9", 545.337, 81.510],
    ["M9", 545.337, 85.510],
    ["M9", 545.337, 89.510],
    ["M9", 545.337, 93.510],
    ["M9", 539.087, 81.510],
    ["M9", 539.087, 85.510],
    ["M9", 539.087, 89.510],
    ["M9", 539.087, 93.510],
    ["M9", 532.837, 81.510],
    ["M9", 532.837, 85.510],
    ["M9", 532.837, 89.510],
    ["M9", 532.837, 93.510],
    ["M9", 545.337, 131.510],
    ["M9", 545.337, 135.510],
    ["M9", 545.337, 139.510],
    ["M9", 545.337, 143.510],
    ["M9", 539.087, 131.510],
    ["M9", 539.087, 135.510],
    ["M9", 539.087, 139.510],
    ["M9", 539.087, 143.510],
    ["M9", 532.837, 131.510],
    ["M9", 532.837, 135.510],
    ["M9", 532.837, 139.510],
    ["M9", 532.837, 143.510],
    ["M9", 545.337, 181.510],
    ["M9", 545.337, 185.510],
    ["M9", 545.337, 189.510],
    ["M9", 545.337, 193.510],
    ["M9", 539.087, 181.510],
    ["M9", 539.087, 185.510],
    ["M9", 539.087, 189.510],
    ["M9", 539.087, 193.510],
    ["M9", 532.837, 181.510],
    ["M9", 532.837, 185.510],
    ["M9", 532.837, 189.510],
    ["M9", 532.837, 193.510],
    ["M9", 545.337, 231.510],
    ["M9", 545.337, 235.510],
    ["M9", 545.337, 239.510],
    ["M9", 545.337, 243.510],
    ["M9", 539.087, 231.510],
    ["M9", 539.087, 235.510],
    ["M9", 539.087, 239.510],
    ["M9", 539.087, 243.510],
    ["M9", 532.837, 231.510],
    ["M9", 532.837, 235.510],
    ["M9", 532.837, 239.510],
    ["M9", 532.837, 243.510],
    ["M9", 595.337, 31.510],
    ["M9", 595.337, 35.510],
    ["M9", 595.337, 39.510],
    ["M9", 595.337, 43.510],
    ["M9", 589.087, 31.510],
    ["M9", 589.087, 35.510],
    ["M9", 589.087, 39.510],
    ["M9", 589.087, 43.510],
    ["M9", 582.837, 31.510],
    ["M9", 582.837, 35.510],
    ["M9", 582.837, 39.510],
    ["M9", 582.837, 43.510],
    ["M9", 595.337, 81.510],
    ["M9", 595.337, 85.510],
    ["M9", 595.337, 89.510],
    ["M9", 595.337, 93.510],
    ["M9", 589.087, 81.510],
    ["M9", 589.087, 85.510],
    ["M9", 589.087, 89.510],
    ["M9", 589.087, 93.510],
    ["M9", 582.837, 81.510],
    ["M9", 582.837, 85.510],
    ["M9", 582.837, 89.510],
    ["M9", 582.837, 93.510],
    ["M9", 595.337, 131.510],
    ["M9", 595.337, 135.510],
    ["M9", 595.337, 139.510],
    ["M9", 595.337, 143.510],
    ["M9", 589.087, 131.510],
    ["M9", 589.087, 135.510],
    ["M9", 589.087, 139.510],
    ["M9", 589.087, 143.510],
    ["M9", 582.837, 131.510],
    ["M9", 582.837, 135.510],
    ["M9", 582.837, 139.510],
    ["M9", 582.837, 143.510],
    ["M9", 595.337, 181.510],
    ["M9", 595.337, 185.510],
    ["M9", 595.337, 189.510],
    ["M9", 595.337, 193.510],
    ["M9", 589.087, 181.510],
    ["M9", 589.087, 185.510],
    ["M9", 589.087, 189.510],
    ["M9", 589.087, 193.510],
    ["M9", 582.837, 181.510],
    ["M9", 582.837, 185.510],
    ["M9", 582.837, 189.510],
    ["M9", 582.837, 193.510],
    ["M9", 595.337, 231.510],
    ["M9", 595.337, 235.510],
    ["M9", 595.337, 239.510],
    ["M9", 595.337, 243.510],
    ["M9", 589.087, 231.510],
    ["M9", 589.087, 235.510],
    ["M9", 589.087, 239.510],
    ["M9", 589.087, 243.510],
    ["M9", 582.837, 231.510],
    ["M9", 582.837, 235.510],
    ["M9", 582.837, 239.510],
    ["M9", 582.837, 243.510],
]

4a56ebc1bd14745dcda0d6e52cd1d15dfb8e7ea77c1794a313c446a92b58d2bb  build/bagan_spu/final/bagan_spu.def
11b5583d8b0268b6c45048aa8192f013e6f4c3fc99fd7832e47a95af73debc4f  build/bagan_spu/final/bagan_spu.gds
5f6891b6ccd0d16e8b096a9ce7f88c8bcd0e8e972628ed8b0d0bd05c5c051495  build/bagan_tile/final/bagan_tile.def
d94fc0cbc5227ca17207d375c11a99fddc57add070e455b03d8def5bc90e51ee  build/bagan_tile/final/bagan_tile.gds
b9f70ff1124a3dc8f7d7cb27411b1afb102ed1263a40739eed11098e5ce86b67  build/eco/bagan_spu/views/bagan_spu.lef

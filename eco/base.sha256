# SHA-256 of release 1.1's final.def of each revision: its COMPONENTS section and the whole file
4b05517d9f32783fc865be7d07aaa74374f4e622c7b5f9b9690c31ae7e548ef5 A components
c9a4081a2b2a91615456a0989eae9b3d03074ad797e3f48f0779660043abd7dc A def
cba0d3c376e62bba16580b0927c53bd7eb4bb2f9e559a8167f89830b2f0ae4a1 B components
091904f7a8f8a03ef00ff3165dd1854c89b8388e5008ea8f49bfc5c892076fa0 B def

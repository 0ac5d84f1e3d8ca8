# Fingerprint of stowe_scr's final database: instance name, master, place in DBU (1000 per um),
# orientation and placement status, sorted and hashed with SHA-256. Written by scripts/base_fingerprint.tcl.
die 0 0 1917600 1198260
instances 254027 b548798c5b531c5a1a2fc272944da81b0d7ccd87cbc1cab254d98cebc77f9c63
master RM_IHPSG13_1P_256x32_c2_bm_bist 3 2efe76f1e112167e3c40196c25d8e7463c45fa1b63f5f798fdb802f85fcb4c79
master RM_IHPSG13_2P_256x32_c2_bm_bist 4 2f9e89a07f24f79deeec2f54401d4b70faa4dbd0ac97162337ca3bbf920de8e6
master sg13g2_a21o_1 328 25b60fd78b2ea631f850e774ccc2ad2e83e1aba4828c33021ab51b1f3aa5dda8
master sg13g2_a21o_2 64 0a2b2f51063399cd6ecc06cb67acd3cd00a5ce3319f5bc84514dc1462c5b8c71
master sg13g2_a21oi_1 1732 050ec1ad561c6a4102ee3f4eb8d9eeb4c789f5523c764f0e1ab32ac93afdf42c
master sg13g2_a21oi_2 656 86998e1024e12b6f434ea3f884f462c656c90350856b95a2ef02608712ebf768
master sg13g2_a221oi_1 52 de532f6d6cc29caefb032153e7836f174b7e276ab4a6d71575a0e48d35306f71
master sg13g2_a22oi_1 1762 611d5c164e4b4380c745f597fb1cdad8254de8c7be96e2b6132b7c45dcd7fd78
master sg13g2_and2_1 202 9c6bb14b5b09acb260ea6e3b8ddecb5b342987ac4df81d7a0817ce6ecacb16f8
master sg13g2_and2_2 117 893346ae1d1bb3dfc2d9b1c4d5787d816def20a52fc02ebed8fb6f8523faf46c
master sg13g2_and3_1 14 47ebacc97f852d81070407a0475e7d55702a0ddac5bc8d20bf56cf532002545f
master sg13g2_and3_2 9 c59d4971bac31d69fca7ae08c7e3ddab280ef471b6b61bbe60e299c2961a0fb5
master sg13g2_and4_1 14 434c90986c5019fe2b871f55dc33e6266b65c490df5dab703075921e53a12794
master sg13g2_and4_2 2 45ab90ed38ad1eff45d64dfbdfe7544578ed8151ece24c125b64847f64c87f1c
master sg13g2_antennanp 665 3877226731150b6272d02e6957081251ee4c237a372bf66a63858ca470d84dfe
master sg13g2_buf_1 4906 0d9c662c4d08dc7052964c7e62811467acade5d962595eff665f4d0100a1dd2a
master sg13g2_buf_16 51 2d3a2d97636d9cd5929ecdb4436c9b3be6850574669c8c5e80b4ae9d6aa0f012
master sg13g2_buf_2 1958 9235897cb77798acb51a5fc163f70ea0646cc77b70184a3ce06869ab193cebdf
master sg13g2_buf_4 2090 294d5241f001f3a4ea86538c8aa120c1bcc4cf3c1686e20d4f8c7479911c3dd2
master sg13g2_buf_8 1008 2f5861c83668e73b0fe3c441259df11fb219403589e24e1a562fec5710456ffa
master sg13g2_dlygate4sd1_1 375 a1632177e4f1b2852be18a7e73fa113793d73de3a597300195149ac6c31a5b88
master sg13g2_dlygate4sd3_1 83 0689e83bc69bd4bd8b50c98b82505ce8c4eec5e50a0e7006b6b6e2d77bdc82a7
master sg13g2_fill_1 13266 7e9dceecccd6d21116d2279c0e6ddc2d214e4249b80ff32a7282a2d233871c04
master sg13g2_fill_2 189492 870ef55fc9fedafb83fdee1bd21cfcf23b096c00fcd694b8eaf4e08e28dbb4e9
master sg13g2_inv_1 2773 94374796cc340336e1be280bc21b05a8e76a7299e9546ae88b8faaedc677d832
master sg13g2_inv_2 1042 847c09b14eb9dda7316cf7ad05a511d0014561651fad3738485c6903b1500b1b
master sg13g2_inv_4 227 bd1aeced71156e27efda7afe9f659203a885219c4b9796cd2b10a2c87fce4ef7
master sg13g2_inv_8 7 492e0f9978879f7de8c3ee60f7a392e2ba0326e214d0bba904c5080afdd1b820
master sg13g2_mux2_1 169 4184f9afed67952b0c5b16cb34f943baa9d6b2260c1bec7b84eb53eb5377a990
master sg13g2_mux2_2 83 fe3910f2358997dc6aec2fcb124c7c7ee534e7d0638448d140cfa96d64306ffb
master sg13g2_nand2_1 6217 a6327e79be8b25e77ac91f61699cbb5534a6680c7c36db4256047c67622a9bdb
master sg13g2_nand2_2 915 816c2b6dfb0651921553f287967fa6ee92c41cdd0cdd965ecbe4274c5072ddb7
master sg13g2_nand2b_1 1183 9b11a80d19ac11004cae872e6c26ff0356cf596367ee86ac588513b34ce0c7fa
master sg13g2_nand2b_2 212 fa95909fbfc8cca30d3f02d6ea36c6894adf7c0ac3f4a0431fc6639f5277ac0e
master sg13g2_nand3_1 817 0ee94137a42d8960ad3234e3a82a244870b84d27210f277ee874ef7d573bf3f9
master sg13g2_nand3b_1 78 c07f790dbc84353f114367ee35ecef53c8e37f3cdcfab231d162b397e9980e1f
master sg13g2_nand4_1 59 25e7a3b308672490bc7c9eb108ad9df202030fbaa69878bdf17b6727647860c5
master sg13g2_nor2_1 2682 2eddb809e2be95d9f66931834ce9be664e896b252498ad7313c765dc51f21088
master sg13g2_nor2_2 615 d529a8c5331e2396d11207cb6ecfdd8a78c0b52005e679d4962227f27d7aae2a
master sg13g2_nor2b_1 555 a9741fe998fa70cbf9f2065b2d0becbf3c99f93c43326329cceb94c70ba8a65d
master sg13g2_nor2b_2 187 f31c06f0ee8e86cd1e59a09bcfcf9256e57e9f90b9ae212961ab9deabde6bf0c
master sg13g2_nor3_1 210 799dd0a70ac5ab4ea5ed19394013615d898ed7dcd70e62861e58153880c6d802
master sg13g2_nor3_2 38 4b1b79b76c0c1dfe9935a6b9ab95afeee8904136872005aaaee85378bf157c38
master sg13g2_nor4_1 59 60dde8b0791b0b3ff2e6eea988f1abbdacf845081ba19dc3472f2ccee277753d
master sg13g2_nor4_2 14 4eaae3fe3666000b7a9606b2e2c1ed68a34c2b22064e3abf5a2f7f34590866a9
master sg13g2_o21ai_1 2278 25905701c33e82ed58ab8e401c526046006d225f3987d3fb16c219801b2d17f0
master sg13g2_or2_1 441 1e1b02848284185605c7af9dab8d2a0d991b8a10427ae2ecac2f1085a940d8e8
master sg13g2_or2_2 83 c4813749fd23c9a2e8f90d38b16d45b9ace7a42f40ffc6db73d7670d5430e39d
master sg13g2_or3_1 2 b2e5198fbea18dd5f4cfd658ddd3181dc30a8109251ae923087cdb804c061cb8
master sg13g2_or4_1 9 714f50f52e64c26a6bf227e255132091a056ed4848d7a42e09db6d8a059af3a4
master sg13g2_sdfrbpq_1 4834 6735c05d8dfb1ffed3093b2f6a28f8812c387f57f1c464b2dd21a13810e2ef4b
master sg13g2_sdfrbpq_2 1989 dbbb285bad1ec7d98635ee3526540ef00313a9b919d1d85f1c23d900f88eea96
master sg13g2_slgcp_1 364 ff35ad508dc396f5fee89267ea67ef6e7ec2f83597055cfbc736f73ca9da606b
master sg13g2_tiehi 781 813a73afcf69685e3e5355d272cd49c09095624cff516c382b68c9c92f1b7a4b
master sg13g2_tielo 480 0e1a34088e3fae2ed1247b9f0e5b31e7cd2e203d4f2d521424f124aa208ddb71
master sg13g2_xnor2_1 4021 5daddbfa5caa4b99debe0326cc628f8171451761cca029a9c18532976d5e7649
master sg13g2_xor2_1 1750 d2f646c6225b9cb11e6adaa3c13fc43251dfe8284fd338e91353ee661757f4c2

00020000000001c0000
000af97faaf39027fd2
000bcf53f0cfa4f60f9
000057131fe70a4eee0
00060690560c7f2c07b
00044f13019fa4f6006
000057131fe70a3112f
000af9707f0160d4f84
000d40edfe709cef2f9
00006305f018f5c08cf
0006069f80feafd902e
0002c0ad0f409cef206
00006305f019f5df740
0007f33faaf39f2c07b
00044f53f0cfa4f60ff
00006305ffed039112f
000a0cd0560c7027fd2
000bcf13019fa4f6000
00006305ffee039eee0
0007f33080016fd902e
0002c0edfe709cef2ff
000057131013fc7f740
00090cdf80fea0d4f85
000d40ad0f409cef200
000057131013fc708cf
00090cd080016f2c07b
000d40edfe7fa4f6000
000f9dfa1fe70a308cf
0007f33f81fea027fd2
0002c0ad0f4fa4f60ff
000f9dfa1fe70a3f740
00090cefaaf39fd902e
000bcf53f0c09cef200
000fa9ecf017f5ceee0
0007f330560c70d4f85
00044f1301909cef2ff
000fa9ecf019f5c112f
000606a080016027fd2
0002c0edfe7fa4f6006
000fa9ecffed039f740
000af97f80feaf2c07b
000d40ad0f4fa4f60f9
000fa9ecffed03908cf
0006069faaf390d5f85
00044f53f0c09cef206
000f9dfa1013fc7112f
000af970560c7fd902e
000bcf1301909cef2f9
000f9dfa1012fc7eee0
00090cef80feafd902e
000bcf1301905c0a000
000057131fe70a4eee0
0007f330800160d4f84
00044f53f0c05c0a0ff
000057131fe70a4112f
000a0cd0560c7f2c07b
000d40ad0f4f6410e00
00006305f019f5c08cf
0007f33faaf39028fd2
0002c0edfe7f6410eff
00006305f019f5df740
0006069f80fea0d4f85
00044f1301905c0a006
00006305ffee039112f
0009f97080016fd902e
000bcf53f0c05c0a0f9
00006305ffed039eee0
00060690560c6027fd2
0002c0ad0f4f6410e06
000057131013fc7f740
000af97faaf39f2c07b
000d40edfe7f6410ef9
000057131013fc708cf
000af960560c70d5f85
000d40ad0f405c0a0f9
000f9dfa1fe70a408cf
000606afaaf39fd902e
0002c0edfe705c0a006
000f9dfa1fe70a4f740
000af97f80fea027fd2
000bcf13019f6410ef9
000fa9ecf019f5ceee0
000606a080016f2c07b
00044f53f0cf6410e06
000fa9ecf019f5c112f
0007f330560c6fd902e
0002c0ad0f405c0a0ff
000fa9ecffed039f740
00090cdfaaf390d4f85
000d40edfe705c0a000
000fa9ecffed03908cf
0007f33f81feaf2c07b
00044f13019f6410eff
000f9dfa1013fc8112f
00090cd080016027fd2
000bcf53f0cf6410e00
001f9dfa1013fc7eee0
001100091391a401800
00020000000001d0001
0005022f2c007f4a0a4
000def7d0aef15fe90d
000fcef0cfd3ff60840
000cfabf2c0070b6f5b
000d1f7d0aefb8f2cf9
000fcef0c07cfde02fe
0005021069fa8f4a0a5
000d1fe9edff15fe90d
0000320f402d00a02fe
000cfab069fa80b6f5b
000defe9edffb8f2cf9
0000320f4f840220840
000cfabf2d007038fee
000d1fe9edf0480d4f9
00011807807cfde02fe
0005022f2d006fc8012
000defe9edf0eb0170d
000118078fd3ff60840
000cfab069fa8038fee
000def7d0ae0480d4f9
000ee8f88f840220840
0005021069fa8fc8012
000d1f7d0ae0eb0170d
000ee8f8802d00a02fe
00040220d4ff90b6f5b
000d10171210eb0170d
000ee8f8802d00a02fe
000dfab0d4ff9f4a0a5
000de0171210480d4f9
000ee8f88f840220840
0005022f970580b6f5b
000de083f520eb0170d
000118078fd3ff60840
000cfabf97058f4a0a4
000d1083f520480d4f9
00011807807cfde02fe
000cfab0d4ff9fc8012
000de083f52fb8f2cf9
0000320f4f840220840
00050220d4ff9038fee
000d1083f52f15fe90d
0000320f402d00a02fe
000cfabf97058fc9012
000d1017121fb8f2cf9
000fcef0c07cfde02fe
0004022f97058038fee
000de017121f15fe90d
000fcef0cfd3ff60840
000cfab069fa80b6f5b
000defe9edf0eb017f9
000fcef0c07cfde0840
0005022069fa8f4a0a5
000d1fe9edf0480d40d
000fcef0cfd3ff602fe
000cfabf2c0070b6f5b
000d1f7d0ae0eb017f9
0000320f4f8402202fe
0005022f2c007f4a0a5
000def7d0ae0480d40d
0000320f402d00a0840
0005022069fa8fc8012
000d1f7d0aefb8f2c0d
000118078fd3ff602fe
000cfab069fa8038fee
000def7d0aef15fe9f9
00011807807cfde0840
0005022f2c007fc8012
000defe9edffb8f2c0d
000ee8f8802d00a0840
000cfacf2c007038fee
000d1fe9edff15fe9f9
000ee8f88f8402202fe
000cfabf97058f4a0a5
000d1083f52f15fe9f9
000ee8f88f8402202fe
0005022f970580b6f5b
000de083f52fb8f2c0d
000ee8f8802c00a0840
000cfab0d4ff9f4a0a5
000de017121f15fe9f9
00011807807cfde0840
00050220d4ff90b6f5b
000d1017121fb8f2c0d
000118078fd3ff602fe
0004022f97058038fee
000de0171210480d40d
0000320f402d00a0840
000cfabf97058fc8012
000d10171210eb017f9
0000320f4f8402202fe
00050220d4ff9038fee
000d1083f520480d40d
000fcef0cfd3ff602fe
000cfab0d4ff9fc8012
000de083f520eb017f9
001fcef0c07cfde0840
00110006d28a3601801
0002000000000270002
000ef950830b7f55f79
000de00af5bf03f1e03
0000f60b5fe8fe1f69e
000206bf7df4900a07c
00022ff60a5fff0d0fc
00009cfbcfbbf650971
0002fc5fcdf9df54f79
0002c00af5bfff0d00d
000f6404404509b055f
000e03a03306300b07c
000d4ff60a5f03f1ef2
000f0af4b01801ffab0
000e03afcdf9d00a07c
000de061115fff0d0f2
000f0af4bfbbf65f69e
0002fc6033063f55f79
00022f9feebf03f1e0d
000f64044fe8fe10971
000206b0830b700a07c
0002c061115f03f1efc
00009cfbc01801f055f
000ef95f7df49f55f79
000d4f9feebfff0d003
0000f60b504509bfab0
0003fc6f7df49ff6f82
0002cff60a5001f300d
00009cfbc01801f055f
000e03a0830b70ab087
000d400af5b0fd0e2f2
0000f60b504509bfab0
000ef95033063ff6f84
000deff60a50fd0e203
000f0af4bfbbf65f69e
000106bfcdf9d0ab087
0002200af5b001f30fc
000f64044fe8fe10971
000006b0330630ab087
0002cf9feeb0fd0e2fc
000f6404404509b055f
000ef95fcdf9dff6f84
000d4061115001f3003
000f0af4b01801ffab0
000e03af7df490ab087
000def9feeb001f30f2
0000f60b5fe8fe1f69e
0003fc50830b7ff6f84
000220611150fd0e20d
00009cfbcfbbf650971
0002fc60330630ab087
0002cf9feeb0fd0e20d
00009cfbcfbbf65055f
000e03afcdf9dff5f84
000d4061115001f30f2
0000f60b5fe8fe1fab0
000ef95f7df490ac087
000def9feeb001f3003
000f0af4b01801ff69e
000206b0830b7ff6f84
000220611150fd0e2fc
000f6404404509a0971
000f06cf7df49ff6f83
0002cff60a5001f30fb
000f64044fe8fe1055f
000ff950830b70ab087
000d400af5b0fd0e203
000f0af4bfbbf65fab0
000e03a033063ff6f84
000deff60a50fd0e2f2
0000f60b504509bf69e
0002fc6fcdf9d0ab087
0002200af5b001f300d
00009cfbc01801f0971
000ef95fcdf9d00b07c
000de061115fff0d003
0000f60b504509bf69e
000206c033063f55f79
00022f9feebf03f1efc
00009cfbc01801f0971
0003fc60830b700a07c
0002c061115f03f1e0d
000f64044fe8fe1055f
000e03af7df49f54f79
000d4f9feebfff0d0f2
000f0af4bfbbf65fab0
000e03a0830b7f55f79
000de00af5bf03f1ef2
000f0af4b01801ff69e
0003fc6f7df4900a07e
00022ff60a5fff0d00d
000f6404404509b0971
000206bfcdf9df55f79
0002c00af5bfff0d0fc
00009cfbcfbbf65055f
000ef9503306300a07c
000d4ff60a5f03f1e03
0010f60b5fe8fe1fab0
00110005224d4801802
00020000000002c0003
000bf33f52feeff2f9e
000f509e00612cf62fd
000feb09c031ff7f1ee
000605a0ae012ff2f9e
00062f62ffa12cf62f9
000f5defe030ff60140
000dfa6f8007dff2f9e
0009ef62ffaff40a906
000015f6407801dfecf
00040cd080f83ff2f9e
0000b09e006ff40a902
0000a310207801d0e21
000afa70ae0120cd069
0009ef62ffa12cf6206
000feb09cf88fe3fecf
00040cdf52fee0cd069
0000b09e00612cf6202
000f5defef88fe30e21
000cf33080f830cd069
000f509e006ff40a9fd
000015f64fd000af1ee
0006059f8007d0cd068
00062f62ffaff40a9f9
0000a3102fcf00a0140
000bf33f52feeff2f9e
0006209e00612cf62fd
000feb09c031ff60140
00060590af013ff2f9e
000f5f62ffa12cf62f9
000f5defe031ff7f1ee
000afa7f8007dff2f9f
0000bf62ffaff40a906
000015f6407801d0e21
00040cd080f83ff2f9e
0009e09e006ff40a902
0000a310207801dfecf
000afa70ae0120cd069
0000bf62ffa12cf6206
000feb09cf88fe40e21
00040cdf51fee0cd069
0009e09e00612cf6202
000f5defef88fe3fecf
000bf33080f830cd069
0006209e006ff40a9fd
000015f64fcf00a0140
0005059f8007d0cd068
000f5f62ffaff40a9f9
0000a3102fcf00af1ee
0006059f7f07dff3f9e
000620db0c412cf62f9
0000a3102fcf00a0140
000cf33080f83ff2f9e
000f5f25f3c12cf62fd
000015f64fcf00af1ee
00040cdf52feeff2f9e
0000bf25f3cff40a902
000f5defef88fe30e21
000afa70ae012ff2f9e
0009e0db0c4ff40a906
000feb09cf88fe3fecf
00040cd080f830cd069
0000bf25f3c12cf6202
0000a310207801c0e21
000bfa7f8007d0cd069
0009e0db0c412cf6206
000015f6407801dfecf
00060590ae0120cd069
000620db0c4ff40a9f9
000f5defe031ff60140
000bf33f52fee0cd069
000f5f25f3cff40a9fd
000feb09c030ff6f1ee
0005059f8007dff2f9e
000f50db0c412cf62f9
0000a3102fcf00af1ee
000cf33080f83ff2f9e
00062f25f3c12cf62fd
000015f64fcf00a0140
00040cdf52feeff2f9e
0009ef25f3cff40a902
000f5defef88fe3fecf
000afa70ae012ff2f9e
0000b0db0c4ff40a906
000feb09cf89fe30e21
00040cd080f830cd069
0009ef25f3c12cf6202
0000a310207801dfecf
000afa7f8007d0cd069
0000b0db0c412cf6206
000015f6407801d0e21
00060590ae0120cd069
000f50db0c4ff40a9f9
000f5defe030ff6f1ee
000bf32f51fee0cd069
00062f25f3cff40a9fd
001feb09c031ff60140
001100051271aa01803
00020000000002a0004
0005021f4107bfa6fa2
000de04cf70f7af4bf5
000fe3fad09b02d0a60
0005021038fa7f2f031
000d5eea0c20860b5f5
0000e60f309a02ef3ff
0005021f4107bf2f031
000de04cf700860b5f5
000f1af0df65fd30a60
0005021038fa7fa6fa2
000d5eea0c2f7af4bf5
00001d053f66fd3f3ff
00050210c0f84fa6fa2
000d5116f3ef7af4bf5
000f1af0d036fddf3ff
0005021fc7059f2f031
000defb40900860b5f5
00001d053036fdd0a60
00050210bff85f2f031
000d5116f3e0860b5f5
000fe3fadfca023f3ff
0005021fc7059fa6fa2
000defb4090f7af4bf5
0000e60f3fca0230a60
00070630bff840d1fcf
000d5116f3e140fd509
0000e60f3fca023f3ff
0007062fc805905a05e
000defb4090ec002b09
000fe3fadfca0230a60
00070630bff8405a05e
000d5116f3eec002b09
00001d053037fddf3ff
0006063fc805a0d1fd0
000defb4090140fd509
000f1af0d036fdd0a60
0006063f4107c0d0fcf
000de04cf70140fd509
00001d053f66fd30a60
0007063039fa705a05e
000d5eea0c2ec002b09
000f1af0df66fd2f3ff
0007063f4107c05a05e
000de04cf70ec002b09
0000e60f309a02e0a60
0007063038fa70d1fcf
000d5eea0c2140fd509
000fe3fad09b02df3ff
0007063fc8059f2f031
000d5116f3eec002b09
00001d053036fddf3ff
00070630bff85fa6fa2
000defb4090140fd509
000f1af0d038fdd0a60
0007062fc8059fa6fa2
000d5116f3e140fd509
0000e60f3fca023f3ff
00070630bff85f2f030
000defb4090ec002b09
000fe3fadfc90240a60
0007062038fa7f2f031
000de04cf70ec002b09
0000e60f309a02d0a60
0007063f4107bfa6fa2
000d5eea0c2140fd509
000fe3fad09b02df3ff
0007063039fa7fa7fa3
000de04cf70140fd509
00001d053f65fd30a60
0007063f4107bf2f031
000d5eea0c2ec002b09
000f1af0df66fd3f3ff
000501f038fa705a05d
000de04cf700860b5f5
000f1af0df66fd20a60
0005021f4107b0d1fcf
000d5eea0c2f7af4bf5
00001d053f66fd3f3ff
0007021038fa70d1fcf
000de04cf70f7af4bf5
000fe3fad09a02e0a60
0005021f4107b05a05e
000d5eea0c20860b5f5
0000e60f309b02df3ff
0005021fc805a05a05e
000d5116f3e0860b5f5
000fe3fadfca023f3ff
00050210bff850d1fcf
000defb4090f7af4bf5
0000e60f3fca0240a60
0005021fc80590d1fcf
000d5116f3ef7af4bf5
000f1af0d036fddf3ff
00050210bff8505a05d
000defb40900860b5f5
00101d053036fdd0a60
00110008a28a3602804
00020000000002a0005
000706f050fb6f88f5b
00038eeaf61f4aef9f9
00002af5c07702eeccf
00050c3050fb60780a5
000c805107b06af3002
000f41f3901701f1340
000bf3d050fb603ff7c
0004705107b06af30fd
0000bf0c707702e0580
000af91051fb6fc1083
000b9eeaf61f4aef906
000fd60a401701ffa8f
000bf3d0dcfcffc0083
00047faff85f4aef9fd
000fd60a4f89fd20580
0009f920dcfcf040f7c
000b911609f06af3006
0000bf0c7fe9fe1fa8f
000606f0dcfce0780a5
0003811609f06af30f9
000f41f39f89fd2eccf
00040c30dcfcff88f5b
000c8faff85f4aef902
00002af5cfe9fe11340
000bf3d050fb6040f7d
00047eeaf6106af30fd
00002af5c07702e0580
000af91050fb6fc1083
000b905107bf4aef906
000f41f3901701ffa8f
000706f052fb6f88f5b
0003805107bf4aef9f9
0000bf0c707702eeccf
00050c3050fb60780a5
000c8eeaf6106af3002
000fd60a401701f1340
000706f0dcfcf0780a5
00038faff8506af30f9
000fd60a4f89fd2eccf
00040c20ddfcff88f5b
000c811609ff4aef902
0000bf0c7fe9fe11340
000bf3d0dcfcffc0083
0004711609ff4aef9fd
000f41f39f89fd20580
000af910dcfcf040f7d
000b9faff8506af3006
00002af5cfe9fe1fa8f
0009f910dcfce03ff7d
000c8faff850b610706
000f41f3901701f1340
000bf3d0ddfcffc1083
0003811609ff960d0fd
00002af5c07702eeccf
00050c30ddfcff88f5b
000b911609ff960d002
000fd60a401701ffa8f
000606e0dcfcf0780a5
00047faff850b6107f9
0000bf0c707702e0580
00050c3050fb60780a5
000b9eeaf610b610702
0000bf0c7fe9fe1fa8f
000606f050fb5f88f5b
0004705107bf960d0f9
000fd60a4f89fd20580
000af91050fb6fc1085
000c805107bf960d006
00002af5cfe9fe11340
000bf3d050fb6040f7d
00038eeaf610b6107fd
000f41f39f89fd2eccf
00050c30dcfcff88f5b
000b9faff85f960d002
000f41f3901701ffa8f
000606f0dcfcf0790a5
0004711609f0b6107f9
00002af5c07702e0580
000af910dcfce03ff7d
000c811609f0b610706
000fd60a401701f1340
000bf3d0dcfcffc1083
00038faff85f960d0fd
0000bf0c707702eeccf
000af91050fb6fc1083
000c8eeaf61f960d006
0000bf0c7fe9fe11340
000bf3d050fb603ff7d
0003805107b0b6107fd
000fd60a4f89fd2eccf
00050c3050fb60780a5
000b905107b0b610702
00002af5cfe9fe1fa8f
000706f050fb6f88f5b
00047eeaf61f960d0f9
001f41f39f89fd20580
00110008d38d4802805
0002000000000170006
0009f4efba0e8f6b003
00035f58faefe5085f9
000fb5f2a01bfc50890
0003ff6046f18f6b003
00035fc3ec2002e8f09
000fb5f2af600260890
000d00a002049095ffd
000410a805201bf7bf6
0000b0f56fe503d04b1
00070b2ffefb7095ffd
0004103d13effe17106
0000b0f5609ffda04b1
0009f4effefb7095ffd
00035f58faeffe171f9
0000b0f56fe503d0890
0003ff6002049095ffd
00035fc3ec201bf7b09
0000b0f5609ffda0890
000d00a046f18f6b003
000410a8052002e8ff6
000fb5f2a01bfc304b1
00070b2fba0e8f6b004
0004103d13efe508506
000fb5f2af6002604b1
000d00affefb7f7a09b
000cbf58fae01bf7bf6
000fb5f2af61025f77f
00070b2002049f7b09b
000cbfc3ec2ffe17106
000fb5f2a01bfc3f77f
0009f4e046f18085f65
000bf0a8052fe5085f9
0000b0f560a0fdafb5e
0003ff6fba0e8086f65
000bf03d13e002e8f09
0000b0f56fe503dfb5e
000d00afba0e8086f65
000cbf58fae002e8ff6
0000b0f560a0fdaf77f
00070b2046f18086f65
000cbfc3ec2fe508506
0000b0f56fe503df77f
0009f4e002049f7b09b
000bf0a8052ffe171f9
000fb5f2af60026fb5e
0003ff6ffefb7f7b09b
000bf03d13e01bf7b09
000fb5f2a01bfc4fb5e
0003ff6fba0e8f7b09b
000bff58fae01bf7b09
0000b0f560a0fdafb5e
0009f4e046f18f7a09b
000bffc3ec2ffe171f9
0000b0f56fe503cfb5e
00070b2002049085f65
000cb0a8052fe508506
000fb5f2af60026f77f
000d00affefb7085f64
000cb03d13e002e8ff6
000fb5f2a01afc3f77f
0003ff6ffefb7085f65
000bff58fae002e8f09
000fb5f2af60026fb5e
0009f4e002049085f65
000bffc3ec2fe5085f9
000fb5f2a01bfc4fb5e
00070b2046f18f7b09b
000cb0a8052ffe17106
0000b0f5609ffdaf77f
000d00afba0e8f7b09b
000cb03d13e01bf7bf6
0000b0f56fe703df77f
00070b2ffefb7f6b003
00041f58faefe508506
0000b0f56fe503d04b1
000d00a002049f6b004
00041fc3ec2002e8ff6
0000b0f560a0fda04b1
0003ff6046f18096ffd
000350a805201bf7b09
000fb5f2a01afc50890
0009f4efba0e8097ffd
0003503d13effe171f9
000fb5f2af610260890
00070b2fba0e8096ffd
00041f58faeffe17106
000fb5f2a01afc404b1
000d00a046f18095ffd
00041fc3ec201bf7bf6
000fb5f2af6002604b1
0003ff6002049f6b003
000350a8052002e8f09
0000b0f56fe603d0890
0009f4effefb7f6b003
0003503d13efe5085f9
0010b0f560a0fda0890
001100052471aa02806
0002000000000170007
0007fbdf14ff700b062
000dded20020b2035fd
000e9d02cf7eff51020
000e05d05cffffdaf1a
00049076ff20b20350d
000163fd408200b015f
000f05d0eb0090260e6
00049f8a00e0db0fb0d
000f93017fd8fed015f
0008fbdfa4001ff5f9e
000dd12effe0db0fbfd
00006dfe90280131020
00080430ec00900b062
0002312effef25f0502
000e9d02cf7eff5efef
0002fa2fa5001fdaf1a
000b7f8a00ef25f05f2
000163fd408200bfeb0
0002fa3f14ff80260e6
000b7076ff2f4efcbf2
000f93017fd8fedfeb0
000804305bfffff5f9e
00023ed2002f4efcb02
00006dfe9028013efef
0009043f14ff7ff5f9e
000b7ed2002f4efcb02
000f93017fd8fedfeb0
0002fa405cfff0260e6
00023076ff2f4efcbf2
00006dfe9028013efef
0002fa40ec009fdaf1a
00023f8a00ef25f05f2
000e9d02cf7eff5efef
0008043fa500100b062
000b712effef25f0502
000163fd408200bfeb0
0008fbd0eb009ff5f9d
0004912effe0db0fbfd
000f93017fd8fed015f
000e05cfa40010260e6
000ddf8a00e0db0fb0d
00006dfe90280131020
000e05cf14ff8fdaf1a
000dd076ff20b20350d
000e9d02cf7eff51020
0008fbd05c00000c062
00049ed20020b2035fd
000163fd408200b015f
0007fbd05c0000260e6
000dded2002f4efcbfd
000163fd4fd8fed1020
000e05cf15ff7ff5f9e
00049076ff2f4efcb0d
000e9d02c028013015f
000e05dfa400100c062
00049f8a00ef25f050d
00006dfe9f7eff5015f
0008fbd0ec009fdaf1a
000dd12effef25f05fd
000f9301708200b1020
0008043fa40010260e6
0002312effe0db0fb02
000163fd4fd8fedefef
0002fa30ec009ff5f9e
000b7f8a00e0db0fbf2
000e9d02c028013feb0
0002fa405cfff00b063
000b7076ff20b2035f2
00006dfe9f7eff5feb0
0008043f14ff7fd9f1a
00023ed20020b203502
000f9301708200befef
000804305c000fdaf1a
000b7ed20020b203502
00006dfe9f7eff5feb0
0002fa4f14ff800b062
00023076ff20b2035f2
000f9301708200befef
0002fa4fa4fffff5f9e
00023f8a00e0db0fbf2
000163fd4fd8fedefef
00090440ec0080260e6
000b712effe0db0fb02
000e9d02c028013feb0
0008fbdfa5001fdaf1a
0004912effef25f05fd
00006dfe9f7eff5015f
000e05c0ec00900b062
000ddf8a00ef25f050d
000f9301708200b1020
000e05c05bfffff5f9e
000dd076ff2f4efcb0d
000163fd4fd8fed1020
0008fbdf14ff70260e6
00049ed2002f4efcbfd
001e9d02c028013015f
001100089b6a3c02807
0002000000000310008
000a014f26039f93f40
0004becefcdf4f0a9f3
0001040df002fcafb5f
000efb3063fd7fd906f
000ba08c04af4f0a9f7
000efcf21f97f8301fe
000ffb3f9d029027f91
000baf74fb6033126f7
000efcf21f97f8301fe
000a0120dafc706d0c0
0004b132033033126f3
0001040df002fcafb5f
000204d063fd7027f91
0004b08c04a0b1f5708
000efcf21ffe036fb5f
0006feef2603906d0c0
000baecefcd0b1f570c
0001040df06907d01fe
0008fed0dafc7f93f40
000ba132033fcdeda0c
0001040df06907d01fe
000204df9d029fd906e
0004bf74fb6fcdeda08
000efcf21ffe036fb5f
000ffb3063fd7fd906f
000baecefcdf4f0a9f7
000fd8fb406907d01fe
000a012f25039f93f40
0004b08c04af4f0a9f3
00002804cffe036fb5f
000a0120dafc706d0c0
0004bf74fb6033126f3
00002804cffe037fb5f
000ffb2f9d029027f91
000ba132033033126f7
000fd8fb406907d01fe
0006fedf2503906d0c0
000ba08c04a0b1f570c
00002804cf97f8301fe
000204d064fd7027f91
0004becefcd0b1f5708
000fd8fb4002fcafb5f
000104ff9d029fd906f
0004b132033fcdeda08
000fd8fb4002fc9fb5f
0007fee0dafc7f94f40
000baf74fb6fcdeda0c
00002804cf97f8301fe
0006fedf2603906d0c0
000baecefcd0331260c
00002804cffe03701fe
000104d063fd7027f91
0004b08c04a03312608
000fd8fb406907efb5f
000104df9d029fd906f
0004bf74fb6f4f0a908
000fd8fb406907dfb5f
0006fee0dafc7f93f40
000ba132033f4f0a90c
00002804cffe03601fe
000ffb3063fd7fd906f
000ba08c04afcdedaf7
000fd8fb4002fc901fe
000a012f26039f93f40
0004becefcdfcdedaf3
00002804cf97f83fb5f
000a0120dafc706c0c0
0004b1320330b1f57f3
00002804cf97f83fb5f
000ffb1f9d029027f91
000baf74fb60b1f57f7
000fd8fb4002fca01fe
000104e063fd7027f91
0004becefcd03312608
000efcf21f97f83fb5f
0006feef2603906d0c0
000ba08c04a0331260c
0001040df002fca01fe
0006fee0dafc7f93f41
000baf74fb6f4f0a90c
0001040df002fca01fe
000104ef9c029fd906f
0004b132033f4f0a908
000efcf21f97f83fb5f
000a012f26039f93f40
0004b08c04afcdedaf3
0001040df06907dfb5f
000ffb3064fd7fd906f
000baecefcdfcdedaf7
000efcf21ffe03601fe
000ffb3f9d029027f92
000ba1320330b1f57f7
000efcf21ffe03601fe
000a0120dbfc706d0bf
0004bf74fb60b1f57f3
0011040df06907dfb5f
00110006dc4d4803808
0002000000000170009
00030e80a804ffd3f7a
000580cdffaf86ff2fb
000fcdeccfce029fee1
000104108df9c0c2050
000a80a4eef14ffc000
000fa106dff8f86012e
00010400a804f0c2050
00062f5c111f86ff200
000fa106dff8f8705f0
00030e908df9cfd3f79
0009ef3300614ffc0fb
000fcdeccfce02afa1f
000ffc0f73064fd3f7a
000580cdffa14ffc0ff
000fa106dff8f87fee1
000df17f58fb30c2050
000a80a4eeff86ff204
000fcdeccfce029012e
000ef18f730640c2050
00062f5c11114ffc004
000fcdeccfce02a05f0
000ffc0f58fb3fd3f7a
0009ef33006f86ff2ff
000fa106dff8f87fa1f
000df180a704f02d086
000620cdffaeb104004
00005ff93032fd705f0
000ffc008df9cf3efb0
0009e0a4eef07a00eff
000033134008079fa1f
000ffbf0a704ff3efb0
00058f5c111eb1040ff
000033134008079fee1
000df1808df9c02d086
000a8f3300607a00e04
00005ff93033fd7012e
0001040f7306402d086
000620cdffa07a00e00
00003313400807a05f0
00030e8f58fb2f3efb0
0009e0a4eefeb1040fb
00005ff93032fd7fa1f
00030e8f73063f3dfb0
00058f5c11107a00efb
00005ff93032fd7fee1
0001040f59fb302e086
000a8f33006eb104000
000033134008079012e
00030e808df9e02d086
00058f3300607a00efb
000fcdeccfcd029fee1
00020400a804ef3efb0
000a8f5c111eb104000
000fa106dff8f87012e
000104008df9cf3dfb0
000620a4eef07a00e00
000fa106dff8f8705f0
00030e90a804f02d086
0009e0cdffaeb1040fb
000fcdeccfce029fa1f
000ffc0f58fb102d086
00058f33006eb1040ff
000fa106dff8f87fee1
000df18f74063f3efb0
000a8f5c11107a00e04
000fcdeccfce029012e
000df18f58fb1f3efb0
000620a4eefeb104004
000fcdeccfce02905f0
000ffc0f7306402d086
0009e0cdffa07a00eff
000fa106dff8f85fa1f
000ef1808bf9cfd3f7a
00062f3300614ffc004
00005ff93032fd705f0
000ffc00a804f0c2051
0009ef5c111f86ff2ff
00003313400907afa1f
000ffc008df9c0c2050
000580a4eef14ffc0ff
000033134008079fee1
000df180a804efd3f7a
000a80cdffaf86ff204
00005ff93032fd7012e
0001040f58fb1fd3f7a
00062f33006f86ff200
00003313400807905f0
00030e8f730640c2050
0009ef5c11114ffc0fb
00005ff93032fd7fa1f
00030e8f58fb10c2050
000580a4eeff86ff2fb
00005ff93032fd7fee1
0001040f73064fd3f7a
000a80cdffa14ffc000
001033134008079012e
00110008a451aa03809
00020000000002c000a
0001fa1f8cfc4f6cfc4
0002508afb7fcf13f00
0000ed0f60a0ffdef80
0008f240550c4faaf53
000db08afb7031ec104
000002f600a0ffd108f
0008f2407403cfaaf53
000dbf7604902809d04
000002f600a0ffd108f
0001fa1facf3cf6cfc4
00025f76049fd8f6300
0000ed0f60a0ffdef80
000f05ffacf3c0560ad
000db0b7ef1fcf13fff
000002f600a0ffd108f
00080dc07503c09403c
000250b7ef1031ec1fb
0000ed0f60a0ffdef80
00080dc0540c409403c
00025f4910f02809dfb
0000ed0f60a0ffdef80
000f05ff8cfc40560ad
000dbf4910ffd8f63ff
000002f600a0ffd108f
0001fa10550c4f6cfc4
00025f4910ffcf13f00
000002f60fce02aef80
0009f24f8cfc4faaf53
000dbf4910f031ec104
0000ed0f6fce02a108f
0009f24facf3cfaaf53
000db0b7ef102809d04
0000ed0f6fcd02a108f
0001fa107403cf6cfc4
000250b7ef1fd8f6300
000002f60fce02aef80
000f05f07403c0560ad
000dbf76049fcf13fff
0000ed0f6fce02a108f
00080dcfacf3b09403c
00025f76049031ec1fb
000002f60fce02aef80
00080dcf8cfc409403b
0002508afb702809dfb
000002f60fce02aef80
000f05f0540c40560ad
000db08afb7fd8f63ff
0000ed0f6fce02a108f
000e05ff8bfc4faaf53
0007a08afb702809dff
000f13f0af60003f59f
00080dc0540c5f6cfc4
0008608afb7fd8f63fb
000ffe0a0f600030a70
00080dc07403cf6cfc4
00086f76049fcf13ffb
000ffe0a0f600040a70
000f05ffacf3bfaaf53
0007af76049031ec1ff
000f13f0af60003f59f
0001fa1facf3c09403c
000860b7ef102809d00
000ffe0a0f600040a70
0008f2407403e0560ad
0007a0b7ef1fd8f6304
000f13f0af5f003f59f
0008f240540c40560ad
0007af4910ffcf13f04
000f13f0af60003f59f
0001fa1f8cfc309403c
00086f4910f031ec100
000ffe0a0f5f0030a70
000f05f0540c4faaf53
0007af4910f02809dff
000ffe0a0032fd6f59f
00080dcf8bfc4f6cfc4
00086f4910ffd8f63fb
000f13f0a032fd60a70
00080dcfacf3cf6cfc4
000860b7ef1fcf13ffb
000f13f0a032fd60a70
000f05f07403dfaaf53
0007a0b7ef1031ec1ff
000ffe0a0032fd6f59f
0001fa107403c09403c
00086f7604902809d00
000f13f0a032fd60a70
0008f24facf3c0560ad
0007af76049fd8f6304
000ffe0a0032fd6f59f
0008f24f8cfc40560ad
0007a08afb7fcf13f04
000ffe0a0032fd6f59f
0001fa10540c409403b
0008608afb7031ec100
001f13f0a032fd60a70
00110005248a3c0380a
000200000000023000b
0001fcafe607ffb6f60
0009d01ef1bf7af44f8
00006af7a04505d0700
00050360b0f830b1021
0003c0c60e811e004f3
000faa126fc3fe00001
0001fca0b0f83f4efdf
000c40c60e8ee2ffcf8
000056edafbafa3000e
0005036fe607f04a09f
0006301ef1b0860bcf3
000f9608603d020f90f
0001fcaf5007d04b09f
0009df3af180860bcf8
000faa126fc3fdf0700
000503601af81f4efdf
0003cfe20e5ee2ffcf3
00006af7a04505d0001
0001fca019f820b1021
000c4fe20e511e004f8
000f9608603d021000e
0005036f5007dfb6f60
00063f3af18f7af44f3
000056edafbafa3f90f
0001fca01af81f4ffdf
0009dfe20e50860bcf8
000f9608603d0200700
0005036f5007d04a09f
0003cf3af18ee2ffcf3
000056edafbbfa30001
0001fcaf5007dfb6f61
000c4f3af1811e004f8
000faa126fc3fe0000e
000503601af810b1021
00063fe20e5f7af44f3
00006af7a04605df90f
0001fca0b0f830b1021
0009d0c60e8f7af44f8
000056edafbbfa30700
0005036fe607ffb6f60
0003c01ef1b11e004f3
000f9608603d0200001
0001fcafe707f04a09f
000c401ef1bee2ffcf8
00006af7a04505d000e
00050360b0f83f4ffdf
000630c60e80860bcf3
000faa126fc3fe0f90f
00000360b0f83f4ffdf
0003c01ef1bee2ffc08
000f9608603d0200001
000bfc9fe607f04a09f
0009d0c60e80860bc0c
000056edafbbfa30700
000f036fe607ffb6f60
000630c60e8f7af4407
000faa126fc3fe0f90f
000bfca0b0f830b1021
000c401ef1b11e0040c
00006af7a04505d000e
000f03601af810b1021
0003cf3af1811e00407
000056edafbafa30001
000bfcaf5007dfb5f61
0009dfe20e5f7af440c
000f9608603d0200700
000f036f5007c04a09f
00063fe20e50860bc07
00006af7a04505df90f
000bfca01af81f4ffde
000c4f3af18ee2ffc0c
000faa126fc3fe0000e
000f036f5107dfb6f61
0003cfe20e511e00407
00006af7a04505d0001
000bfca01af810b2021
0009df3af18f7af440c
000faa126fc3fe00700
000f03601af82f4ffdf
00063f3af180860bc07
000056edafbbfa3f90f
000bfcaf5007d04a09f
000c4fe20e5ee2ffc0c
000f9608603d020000e
000f036fe607e04a09f
0003c0c60e8ee2ffc07
000faa126fc3fe00001
000bfca0b0f83f4ffde
0009d01ef1b0860bc0c
00006af7a04505d0700
00000360b0f830b1021
0006301ef1bf7af4408
000f9608603d020f90f
000bfcafe607ffb6f61
000c40c60e811e0040c
001056edafbbfa2000e
00110009138d440380b
00020000000001c000c
0001f6f058f8a01af20
000c70061250e102903
0000a9f0503cf6debcf
0005fdb0070cdfe60e0
00062083f57f1ffd70c
000fe307600f04af900
000b0250070cd01af20
000c7006125f65f42f3
000f570fbfc3093ebcf
000f091058f8afe60e0
00062083f5709b0befc
00001df8aff1fb5f900
0001f6f058f8afe60e0
0009e006125f1ffd703
00001df8afc3092070f
0005fdb0070cd01af20
00039083f570e10290c
000f570fbff2fb51440
000a0250070cdfe60e0
0009e00612509b0bef3
000fe307603df6d070f
000f091058f8a01af20
00039083f57f65f42fc
0000a9f0500f04b1440
000f091fa807601b06f
00062ffaedbf65f42fc
000f570fbff1fb5f900
000b026ff9f33fe5f91
000c7f7d0a909b0bef3
00001df8afc4092ebcf
0005fdbff9f3301b06f
00062ffaedb0e10290c
0000a9f0500f04bf900
0001f6ffa8076fe6f91
000c7f7d0a9f1ffd703
000fe307603cf6debcf
000f091fa8076fe5f91
00039ffaedb09b0befc
000fe307600e04a1440
000b025ff9f3301a06f
0009ef7d0a9f65f42f3
0000a9f0503df6d070f
0005fdbff9f33fe5f91
00039ffaedbf1ffd70c
00001df8aff1fb61440
0001f6ffa807601b06f
0009ef7d0a90e102903
000f570fbfc3093070f
000f092ff9f3301af20
00062f7d0a9f65f42fc
000f570fbfc3093f900
000b025fa8076fe60df
000c7ffaedb09b0bef3
00001df8aff1fb5ebcf
0005fdbfa807601af20
00062f7d0a90e10290c
0000a9f0503df6ff900
0001f6fff9f33fe60e0
000c7ffaedbf1ffd703
000fe307600f04bebcf
000f091ff9f33fe60e0
00039f7d0a909b0befc
000fe307603df6d1440
000b025fa807601af20
0009effaedbf65f42f3
0000a9f0500d04b070f
0005fdbfa8076fe70e0
00039f7d0a9f1ffd70c
00001df8afc40931440
0001f6fff9f3301af20
0009effaedb0e102903
000f570fbff2fb6070f
0001f6f0070cd01b06f
000c7083f570e102903
0000a9f0500e04bebcf
0005fdb058f8afe5f91
00062006125f1ffd70c
000fe307603df6df900
000b026058f8a01b06f
000c7083f57f65f42f3
000f570fbff1fb6ebcf
000f0910070cdfe5f91
0006200612509b0befc
00001df8afc3093f900
0001f6f0070cdfe5f91
0009e083f57f1ffd703
00001df8aff2fb5070f
0005fdb058f8a01b06e
000390061250e10290c
000f570fbfc30931440
000b025058f8afe6f92
0009e083f5709b0bef3
000fe307600f04a070f
000f0910070cd01b06f
00039006125f65f42fc
0010a9f0503cf6d1440
001100071b51aa0180c
00020000000002f000d
0002ffc08f098ffc07c
000140c50a2057f4bf2
00003ff6204cfebffe1
0006f9e08f098f83f4f
000ec0c50a2057f4bfc
00003ff62fc3057002e
0006f9ef71f68f82f4f
0007d0bdfc1057f4bfc
000011ea1fb40151050
0002ffcf71f68ffc07d
000830bdfc1057f4bf2
000011ea103dfa9efbf
0006f9e08f098ffc07d
000ec0c50a2057f4bfc
000fc109e03dfa9002e
0002ffc08f098f83f4f
000140c50a2057f4bf2
000fc109efb4015ffe1
0001ffcf71f68f82f4f
000830bdfc1057f4bf2
000fef15ffc3057efbf
0006f9df71f68ffc07d
0007d0bdfc1057f4bfc
000fef15f04cfeb1050
000e004088feaffc07c
0007df3bf5e057f4b0d
000fc109efb40151050
000a062088feaf84f4f
00083f3bf5e057f4b03
000fc109e03dfa9efbf
000a062f78016f82f4f
00014f4303f057f4b03
000fef15f04cfebffe1
000e004f78016ffc07d
000ecf4303f057f4b0d
000fef15ffc3057002e
000a063088feaffc07d
00083f3bf5e057f4b03
00003ff62fc3057efbf
000e004088feaf83f4f
0007df3bf5e057f4b0d
00003ff6204cfeb1050
000f005f78016f83f4f
000ecf4303f057f4b0d
000011ea103dfa9002e
000b062f78016ffc07d
00014f4303f057f4b03
000011ea1fb4015ffe1
0006f9ef71f68f82f4f
0007df3bf5eef106cfc
000fef15ffc30571050
0001ffbf71f68ffc07c
00083f3bf5eef106cf2
000fef15f04cfebefbf
0001ffc08f098ffd07d
00014f4303fef106cf2
000fc109e03dfa9ffe1
0006f9e08f098f82f4f
000ecf4303fef106cfc
000fc109efb4015002e
0002ffcf71f68f83f4f
00083f3bf5eef106cf2
000011ea1fb4015efbf
0005f9ef71f68ffc07d
0007df3bf5eef106cfc
000011ea103dfa91050
0004f9e08f098ffd07d
000ecf4303fef106cfc
00003ff6204cfeb002e
0002ffc08f098f82f4f
00014f4303fef106cf2
00003ff62fc3057ffe1
000a062f78016f82f4f
000140c50a2ef106c03
000011ea103cfa9ffe1
000e005f78016ffc07d
000ec0c50a2ef106c0d
000011ea1fb4014002e
000e004088feaffc07d
0007d0bdfc1ef106c0d
00003ff62fc30571050
000b062088feaf82f51
000830bdfc1ef106c03
00003ff6204cfebefbf
000e004f78016f82f4f
000ec0c50a2ef106c0d
000fef15f04cfeb002e
000a062f78016ffd07d
000140c50a2ef106c03
000fef15ffc3057ffe1
000a063088feaffc07d
000830bdfc1ef106c03
000fc109efb4015efbf
000e004088feaf84f4f
0007d0bdfc1ef106c0d
001fc109e03dfa91050
001100091c6a3c0180d
000200000000016000e
000a0c4fc5f5e004f88
0003ef81fd0048099ff
0000570a101f069f6d1
000a0c403b0a2ffc078
0003eed5085fb8f67ff
000119029085029f6d1
0009052fc5f5dffc078
000c212bf7bfb8f6708
0000570a1f7bfd6093e
000905203b0a2004f88
000c207f03004809908
000119029fe2f97093e
0006f3cfc3f5e004f88
000c212bf7bea8f8300
00011902908502a093e
0006f3c03b0a2ffc078
000c207f03015807d00
0000570a101f069093e
0007faefc5f5effb078
0003ef81fd015807df7
000119029fe1f97f6d1
0007fae03b0a2004f88
0003eed5085ea8f83f7
0000570a1f7bfd6f6d1
0006f3cf4afdf0aff76
000c2ed5085fb8f6700
00011902908502a093e
0006f3c0b6021f5108a
000c2f81fd004809900
0000570a101f069093e
0007faef4afdff5108a
0003e07f030048099f7
000119029fe1f97f6d1
0007fae0b60220aff76
0003e12bf7bfb8f67f7
0000570a1f7bfd6f6d1
000a0c5f4afdf0aff76
0003e07f03015807dff
0000570a101f069f6d1
000a0c40b6021f5108b
0003e12bf7bea8f83ff
00011902908502af6d1
0009052f49fdff5108a
000c2ed5085ea8f8308
0000570a1f7bfd6093e
00090520b60210aff76
000c2f81fd015807d08
000119029fe1f97093e
0007faef4afdfffc078
0007007f030fb8f67f7
00011902908502afb8f
0007fae0b7022004f88
0007012bf7b048099f7
0000570a101f069fb8f
0006f3cf4afdf004f88
00090ed508504809900
000119029fe1f970480
0006f3c0b6022ffc078
00090f81fd0fb8f6700
0000570a1f7bfd70480
0009052f4afdfffc078
00090ed508515807d08
0000570a101f0690480
00090530b6021004f88
00090f81fd0ea8f8308
00011902908502a0480
00090c5f4afdf004f88
0007007f030ea8f83ff
0000570a1f7bfd6fb8f
000a0c50b7021ffc078
0007012bf7b15807dff
000119029fe1f98fb8f
0009052fc5f5ef5108b
0009012bf7b04809908
0000570a101e0690480
000905203b0a20aff76
0009007f030fb8f6708
00011902908502a0480
000a0c4fc5f5e0b0f76
00070f81fd0fb8f67ff
0000570a1f7bfd6fb8f
000a0c403b0a2f5008a
00070ed5085048099ff
000119029fe1f97fb8f
0007faefc3f5ef5108a
00070f81fd0ea8f83f7
00011902908402afb8f
0007fad03c0a20aff76
00070ed508515807df7
0000570a101f069fb8f
0006f3cfc5f5d0aff76
0009012bf7b15807d00
000119029fe1f980480
0007f3c03b0a2f5108a
0009007f030ea8f8300
0010570a1f7bfd60480
00110009244d440180e
000200000000018000f
0006f700610d1f970c9
0001ef89107f0008a03
000ee3053f8f0181400
00080c00600d0fb7055
00026f89107100f7603
00011dfad071fe8f5e0
0008f400610d1069f37
000daf89107f2efe5fc
00011dfadfc9fce0a2f
000a0900610d1049fab
000e2f891070d201bfc
000ee3053037032ec0f
0006f70ff6f97fb7055
00026f89107100f7603
00011dfad071fe8f5e0
00090c0ff6f98f970c9
0001ef89107f0008a03
000ee3053f8f0181400
0008f40ff7f97049fab
000e2f891070d201bfc
000ee3053037032ec0f
000a090ff6f98069f37
000daf89107f2efe5fc
00011dfadfc9fce0a2f
000a090009069049fab
000e2f010640d201bfc
00008d067f8f018ec0f
0008f3f00a069069f37
000daf01064f2efe5fc
000f73f99071fe80a2f
00080c000a068fb7055
00026f01064100f7603
000f73f99fc9fcef5e0
0006f70009069f970c9
0001ef01064f0008a03
00008d0670370321400
000a091f9ff30069f37
000daf01064f2efe5fc
000f73f99071fe80a2f
0007f40f9ff2f049faa
000e2f010640d201bfc
00008d067f8f018ec0f
00080c1f9ff2ff970c9
0001ef01064f0008a03
00008d0670370321400
0006f70f9ff2ffb7055
00026f01064100f7603
000f73f99fc9fcef5e0
000a0900610d1fb7055
000e20fff9cf2efe5fc
000ee3053037032ec0f
0008f3f0610d0f970c9
000da0fff9c0d201bfc
00011dfadfc9fce0a2f
00080c00610d1049fab
000260fff9cf0008a03
00011dfad071fe8f5e0
0008f700610d106af36
0001e0fff9c100f7603
000ee3053f8f0181400
000a090ff6f97f970c9
000da0fff9c0d201bfc
00011dfadfc9fce0a2f
0008f3fff6f98fb7055
000e20fff9cf2efe5fc
000ee3053037032ec0f
00080c0ff6f97069f37
0001e0fff9c100f7603
000ee3053f8e0181400
0006f70ff6f97049fab
000260fff9cf0008a03
00011dfad072fe8f5e0
0006f7000a069069f37
0001e077ef9100f7603
00008d0670370321400
00080c300a069049fab
00026077ef9f0008a03
000f73f99fc9fcef5e0
0008f40008069f970c9
000da077ef90d201bfc
000f73f99071fe80a2f
000809000a069fb7055
000e2077ef9f2efe5fc
00008d067f8f018ec0f
0007f6ff9ff2f049fab
00026077ef9f0008a03
000f73f99fc9fcef5e0
00080c0f9ff2f06af37
0001e077ef9100f7603
00008d0670370321400
0007f40f9ff2ffb7055
000e2077ef9f2efe5fc
00008d067f8f018ec0f
000a090f9ff31f970c9
000da077ef90d201bfc
001f73f99072fe80a2f
001100051a91a60180f
00020000000002d0010
0001096f5bf920e6014
00023f7ceef107091f9
000f91fa2fb3fe6eb10
000109508ffd1fa1fe7
000c306a044107091f9
00001f17602b092091f
0001095f5bf92f1bfec
0002306a04404e098f9
00006f05e04d01aeb10
0001095092fd105f019
000c3f7ceef04e098f9
000fe1e8afd5f6e091f
00010a60a506d05f019
000dd084111ef9f6f01
00006f05efd5f6d14ff
00010a6f6e02ff1afec
0003df96fbcef9f6f01
000fe1e8a04d01af6f0
00010a60a406efa1fe7
000ddf96fbcfb2f6801
000f91fa202b09214ff
00010a6f6e02f0e5012
0003d084111fb2f6801
00001f176fb3fe6f6f0
00010950a506ef1afed
0002308411104e098f9
00001f176fb3fe5eb10
0000095f6e02f05f018
000c3f96fbc04e098f9
000f91fa202b094091f
00010950a506e0e6012
00023f96fbc107091f9
000fe1e8a04d01beb10
0001095f6e02ffa1fe7
000c3084111107091f9
00006f05efd5f6e091f
00020a6f5bf92fa3fe8
000ddf7ceeffb2f6801
000fe1e8afd5f6e14ff
00010a6092fd10e6013
0003d06a044fb2f6801
00006f05e04d01af6f0
00010a6f5bf9205e019
000dd06a044ef9f6f01
00001f17602b09214ff
00010a8092fd2f1afec
0003df7ceefef9f6f01
000f91fa2fb3fe6f6f0
000ff6bf5bf920e6014
0003d06a04410709106
000f91fa202b092f6f0
000ff6a092fd1fa2fe7
000ddf7ceef10709106
00001f176fb3fe614ff
000ff6af5bf92f1afed
0003df7ceef04e09806
00006f05efd5f6ef6f0
000ff6b092fd105f019
000dd06a04404e09806
000fe1e8a04d01a14ff
000ff5a0a506e05f019
000c3f96fbcef9f6ffe
00006f05e04d01a091f
000ef5af6e02ff1afec
00023084111ef9f6ffe
000fe1e8afd4f6deb10
000ef5a0a306efa1fe7
000c3084111fb2f68fe
000f91fa2fb3fe6091f
000ff5af6e02f0e6014
00023f96fbcfb2f68fe
00001f17602b092eb10
000ff6a0a406ef1afec
0003df96fbc04e09806
00001f17602b093f6f0
0000f6bf6e02f05e019
000dd08411104e09807
000f91fa2fb3fe614ff
0001f6b0a506e0e5013
0003d08411110709107
000fe1e8afd5f6ef6f0
0000f6bf6e02ffa1fe7
000ddf96fbc10709107
00006f05e04d01a14ff
000ff5af5bf92fa1fe7
000c306a044fb2f68fe
000fe1e8a04d01a091f
000ff5a091fd20e6014
00023f7ceeffb2f68fe
00006f05efd5f6eeb10
000ff59f5bf9205f019
000c3f7ceefef9f6ffe
00001f176fb3fe6091f
000ff5a092fd1f1bfec
0002306a044ef9f6ffe
001f91fa202b092eb10
001100091a6a3c02810
00020000000001a0011
0006faa01d0dff8af7a
0008df160e70210a203
000f00030021f9cf0e0
00030cc068032f4efef
0008df7fff5fc7153f9
000f00030fac01af0e0
0006fa9f98fce0b2011
0000af160e7039ead03
000f8e0fafdf0640aa0
00030ccfe3f21076086
0000af7fff5fdff5ef9
000f8e0fa054fe60aa0
000df3401d0dff4efef
00073f160e7fc715306
000072f06021f9c0f2f
000a056068032f8af7a
00073f7fff50210a2fc
000072f06fac01a0f2f
000df34f98fce076086
000f6f160e7fdff5e06
000100fd0fdf064f56f
000a057fe3f210b2011
000f6f7fff5039eadfc
000100fd0054fe6f56f
000cf3401d0dff4efef
00073f160e7fdff5e06
000100fd0054fe60f2f
000a057068032f8af7a
00073f7fff5039eadfc
000100fd0fdf0640f2f
000df34f98fce076086
000f6f160e7fc715306
000072f06fac01af56f
000a057fe3f210b2011
000f6f7fff50210a2fc
000072f06021f9cf56f
0006faa01d0dff89f7a
0008df160e7039ead03
000f8e0fa054fe6f0e0
00030cb068032f4efef
0008df7fff5fdff5ef9
000f8e0fafdf064f0e0
0006fa9f98fce0b3011
0000af160e70210a203
000f00030fac01a0aa0
00030ccfe3f21076086
0000af7fff5fc7153f9
000f00030021f9c0aa0
000df34fe3f21f8af7a
00073f7fff5039ead06
000f00030021f9c0f2f
000b057f98fcef4efee
00073f160e7fdff5efc
000f00030fac01a0f2f
000df340680320b2011
000f6f7fff50210a206
000f8e0fafdf064f56f
000a05601d0df076086
000f6f160e7fc7153fc
000f8e0fa054fe6f56f
0006fa9fe3f21f4efef
0008df7fff5fdff5e03
000072f06021f9cf0e0
00040ccf98fcef8af7a
0008df160e7039eadf9
000072f06fac01af0e0
0006fa9068032076086
0000af7fff5fc715303
000100fd0fdf0640aa0
00030cc01d0df0b2011
0000af160e70210a2f9
000100fd0054fe60aa0
0006fa9fe3f21f4efef
0008df7fff5fc715303
000100fd0054fe6f0e0
00030ccf98fcef8af79
0008df160e70210a2f9
000100fd0fdf064f0e0
0005fa9068032076086
0000af7fff5fdff5e03
000072f06fac01a0aa0
00030cc01d0df0b2011
0000af160e7039eadf9
000072f06021f9c0aa0
000df34fe3f21f8af7a
00073f7fff50210a206
000f8e0fa054fe60f2f
000b056f98fcef4efef
00073f160e7fc7153fc
000f8e0fafdf0640f2f
000df350680320b2011
000f6f7fff5039ead06
000f00030fac01af56f
000a05601d0df076086
000f6f160e7fdff5efc
001f00030021f9cf56f
001100051c4d4402811
00020000000001a0012
000cfce0eafef06dfe8
0000912205fff6edb05
0000f4f2bfa5f91f6f1
00050320eafef06efe8
000f7f9bf9fff6edbfa
000f2200afa5f91091e
0004f20fa4010f92018
0000df9bf9f090f5c03
0000f4f2b065014f370
000c0e0fa4010f92018
000f312205f090f5cfc
000f2200a0640140c9f
000bfcff1601206efe8
00009065061ff6edb05
0000f4f2b065014f6f1
0002031f1601106efe8
000f7edefa1ff6edbfa
000f2200a065014091e
0004f2005cff0f92018
0000dedefa1090f5c03
0000f4f2bfa5f91f370
000c0e005cff0f92018
000f3065061090f5cfc
000f2200afa5f910c9f
000c0e1f16011f27fbf
00009edefa1ff6edbfc
0000deff6f9bfecf6f1
0004f20f15011f27fbf
000f7065061ff6edb03
000f0c0d5f9bfed091e
000503105dff00d9041
0000d065061090f5cfa
0000deff605b06ff370
000bfcf05cff00d9041
000f3edefa1090f5c05
000f0c0d505b06f0c9f
000c0e00eafeff28fbf
00009f9bf9fff6edbfc
0000deff605b06ff6f1
0004f200eafeff27fbf
000f712205fff6edb03
000f0c0d505b06f091e
0005031fa40100d9041
0000d12205f090f5cfa
0000deff6f9bfedf370
000bfcffa40100d9041
000f3f9bf9f090f5c05
000f0c0d5f9bfec0c9f
000b0e00eafeff92018
00009f9bf9f00a125fc
000f0c0d505b06ff6f1
0004f200ebfeff92018
000f712205f00a12503
0000deff605a06f091e
0004032fa401006efe8
0000d12205ff700a4fa
000f0c0d5f9cfecf370
000bfcffa401006efe8
000f3f9bf9ff700a405
0000deff6f9bfec0c9f
000b0e1f16011f92018
00009edefa100a125fc
000f0c0d5f9bfecf6f1
0006f20f16011f92017
000f706506100a12503
0000deff6f9bfed091e
000503205cff006efe8
0000d065061f700a4fa
000f0c0d505b06ff370
000bfce05cff006efe8
000f3edefa1f700a405
0000deff605b06f0c9f
000cfcff160110d9041
0000906506100a12505
000f2200a065014f6f1
0004033f160110d9041
000f7edefa100a125fa
0000f4f2b065013091e
0005f2005dff0f27fbf
0000dedefa1f700a403
000f2200afa6f91f370
000b0e005cff0f27fbf
000f3065061f700a4fc
0000f4f2bfa5f910c9f
000bfcf0eafef0d9041
0000912205f00a12505
000f2200afa5f91f6f1
00050310eafef0d9041
000f7f9bf9f00a125fa
0000f4f2bfa6f91091e
0004f20fa4010f27fbf
0000df9bf9ff700a403
000f2200a065014f370
000c0e0fa4010f27fbf
000f312205ff700a4fc
0010f4f2b0650140c9f
00110004d451a602812
0002000000000180013
0003f100a5f5a047f37
000e712601f099ef901
000ea7fe9fd805ef56f
0006fb30a5f59fb90c9
0001912601ff67107ff
000ea7fe9fd805e0aa0
0003f10f5e0a7047f37
0004508609bf03fee01
00007f034fd805e0d1f
0005fb3f5b0a7fb90c9
000bb08609b0fd012ff
00007f034fd805ef2f0
000d0f00a5f59087feb
0001912601f0fd012fe
00007f034fd8fad0aa0
000b04d0a5f59f79015
000e712601ff03fee00
00007f034fd8fadf56f
000d0eff5b0a7087feb
000bb08609bf67107fe
000ea7fe9fd8fadf2f0
000b04df5b0a7f79015
0004508609b099ef900
000ea7fe9fd8fad0d1f
000b04dfcc050fb90c9
000e712601ff6710700
000ea7fe9fd805ef56f
000d0f0fcc050047f37
0001912601f099ef9fe
000ea7fe9fd805e0aa0
000b04d034fb1fb90c9
0004508609b0fd01200
00007f034fd805e0d1f
000d0f0034fb0047f37
000bb08609bf03feefe
00007f034fd805ef2f0
0005fb3fcc050f79015
0001912601ff03feeff
00007f034fd8fad0aa0
0003f10fcc050087feb
000e712601f0fd01201
00007f034fd8fadf56f
0006fb3033fb0f79015
000bb08609b099ef9ff
000ea7fe9fd8fadf2f0
0003f10034fb0087feb
0004508609bf6710701
000ea7fe9fd8fad0d1f
0003f10fcc050fb90c9
000e712601ff6710701
000159017028fa2f56f
0005fb3fcc050047f37
0001912601f099ef9ff
000159017028fa20aa0
0003f10033fb0fb90c9
0004508609b0fd01201
000f81fcc028fa20d1f
0005fb3034fb0047f37
000bb08609bf03feeff
000f81fcc028fa2f2f0
000d0f0fcc050f79015
0001912601ff03feefe
000f81fcc0280530aa0
000b04dfcc04f087feb
000e712601f0fd01200
000f81fcc028053f56f
000d0f0034fb0f79015
000bb08609b099ef9fe
000159017028053f2f0
000b04c034fb0087feb
0004508609bf6710700
0001590170280530d1f
000b04c0a5f59047f38
000e712601f099ef900
000159017028fa2f56f
000d0f00a5f59fb90c9
0001912601ff67107fe
000159017028fa20aa0
000b04df5c0a7047f37
0004508609bf03fee00
000f81fcc028fa20d1f
000d0f0f5b0a6fb90c9
000bb08609b0fd012fe
000f81fcc028fa2f2f0
0005fb30a4f59087feb
0001912601f0fd012ff
000f81fcc0280530aa0
0003f100a5f59f79015
000e712601ff03fee01
000f81fcc028053f56f
0005fb3f5b0a7087feb
000bb08609bf67107ff
000159017028053f2f0
0003f10f5b0a6f79015
0004508609b099ef901
0011590170280530d1f
001100089a4a3802813
00020000000001d0014
00010a2fd6faafc4020
0003df130340bdeacf9
000fd5f97ff9fc3ffaf
00080990020e9091f3d
000320b90930bdeac02
00002b069fadf720cdf
000ff5e0030eaf6f0c3
000320b9093f4315406
0000bf10805308e0cdf
0008f67fd7faa03cfe1
0003df13034f43154fd
000f41ef800703dffaf
00080990030e8fc401f
000320b90930bdeac02
000fd5f9705308e0cdf
00010a2fd6faa092f3d
0003df130340bdeacf9
00002b06900803effaf
0008f67fd6faaf6f0c3
0003df13034f43154fd
0000bf108ff9fc3ffaf
000ff5d0030e903cfe1
000320b9093f4315406
000f41ef8fadf710cdf
000ff5efd6fabf6f0c3
000c3f13034037fb006
00002b06900703d0060
0008f670020ea03cfe1
000ce0b9093037fb0fd
000fd5f9705308ef330
00010a20020eafc401f
000ce0b9093fc9050f9
000f41ef8fadf72f330
0008099fd6faa091f3d
000c3f13034fc905002
0000bf108ff9fc20060
0008f670020eaf6f0c3
000ce0b9093037fb0fd
00002b069fadf72f330
000ff5efd6faa03cfe1
000c3f13034037fb006
000fd5f97ff9fc30060
0008099fd6faafc401f
000c3f13034fc905002
000f41ef800703d0060
00010a20030ea091f3d
000ce0b9093fc9050f9
0000bf10805308ef330
000ff5efd6fab091f3d
000320b90930bdeac06
000f41ef800703d0cdf
0008f670030eafc3020
0003df130340bdeacfd
0000bf10805308effaf
00010a20020ea03cfe1
0003df13034f43154f9
00002b069fadf72ffaf
0008099fd6faaf6d0c3
000320b9093f4315402
000fd5f97ff9fc30cdf
0008f670020e9091f3d
0003df130340bdeacfd
000f41ef8fadf72ffaf
000ff5efd6fabfc401f
000320b90930bdeac06
0000bf108ff9fc30cdf
0008099fd6faa03cfe1
000320b9093f4315402
00002b06900703d0cdf
00010a20030eaf6f0c3
0003df13034f43154f9
000fd5f9705308fffaf
00010a2fd6fab03cfe1
000ce0b9093037fb0f9
0000bf108ff9fc3f330
00080990030eaf6f0c3
000c3f13034037fb002
000f41ef8facf720060
000ff5e0030ea092f3d
000c3f13034fc905006
000fd5f9705308e0060
0008f67fd6faafc401f
000ce0b9093fc9050fd
00002b06900703df330
00080990030ea03cfe1
000c3f13034037fb002
0000bf10805308e0060
00010a2fd6facf6f0c3
000ce0b9093037fb0f9
000f41ef800703df330
0008f67fd7faa092f3d
000ce0b9093fc9050fd
000fd5f97ff9fc3f330
000ff5e0030eafc401f
000c3f13034fc905006
00102b069fadf720060
00110006928d4403814
0002000000000160015
000bf410790330a9fd7
0006f0efff4ff513b07
00000508c0530040860
00050bffadf3705df61
000910efff4f86090f8
000ffbf74049052f7af
0008029f86fcd05df61
000a3f1100c00bec5f9
000fea16efadffdf98e
0008fd60520c80a9fd7
0005df1100c07af7006
000016e92fb6fae0681
000802af87fcd05df61
0006ff1100cf86090f9
000016e920540030860
0008fd60520c80a9fd7
00091f1100cff513b06
000fea16e04a052f7af
000bf410790330a9fd7
000a30efff407af7007
000ffbf74fadffcf98e
00070bffacf3805df61
0005d0efff400bec5f8
00000508cfb7fae0681
000bf41f87fcdfa309f
0006f0b80ca07af7007
000fea16efadffd0860
00060bf0520c8f57029
000910b80ca00bec5f8
000016e92fb7faef7af
000802a079034f57029
000a3f48f36f86090f9
00000508c053004f98e
0008fd6faef38fa309f
0005df48f36ff513b06
000ffbf740490520681
000802a079033f57029
0006ff48f3600bec5f9
000ffbf74fadffd0860
0008fd6faef38fa309f
00091f48f3607af7006
00000508cfb7fadf7af
000bf41f87fcdfa309f
000a30b80caff513b07
000016e92053003f98e
00060bf0530c8f57029
0005d0b80caf86090f8
000fea16e0490530681
000802af87fcdfa309f
0006f0b80caff513bf9
000016e92fb7fae0860
0008fd60520c8f57029
000910b80caf8609006
000fea16efadffdf7af
000bf41079033f57029
000a3f48f3600bec507
000ffbf74049052f98e
00050befadf38fa309f
0005df48f3607af70f8
00000508c0530030681
000bf41079033f57029
0006ff48f36f8609007
00000508cfb5fae0860
00050bffaef38fa309f
00091f48f36ff513bf8
000ffbf74fadffdf7af
0008029f86fcdfa309f
000a30b80ca07af70f9
000fea16e049052f98e
0007fd60520c8f57029
0005d0b80ca00bec506
000016e920530030681
000802a0790330a9fd7
0006f0efff407af70f9
000ffbf7404a0530860
0008fd6fadf3805df61
000910efff400bec506
00000508c053003f7af
000bf41f87fcd05df61
000a3f1100cf8609007
000016e92fb7faef98e
00050bf0520c80a9fd7
0005df1100cff513bf8
000fea16efadffd0681
000bf41f87fcd05df61
0006ff1100c00bec507
000fea16e0490520860
00050bf0520c80a9fd7
00091f1100c07af70f8
000016e92053004f7af
000802907a0330a9fd7
000a30efff4ff513bf9
00000508cfb7faef98e
0008fd6faef3805df61
0005d0efff4f8609006
001ffbf74fadffd0681
001100072271a603815
0002000000000250016
000e04c011fb4fc9f8a
0000ff1e1220d40a3fe
000092feef7f0340ebf
00090b8074f2ff2dfd3
000f1fb4056fe6110f6
000f2e0c9f7f035f150
0002fb3011fb4f2dfd3
000a5f1e122f2cf5d01
000092feef7f034030f
0008f48073f2ffcaf8b
0005bfb405601aef009
000f2e0c9f7e034fd00
000e04dfef04cfcaf8b
0005b0e2ede01aef0fe
0000d2f37fa2fd2fd00
00080b8f8d0d1f2dfd3
000a504cfaaf2cf5df6
000f6e012fa2fd2030f
0002fb4fef04df2dfd3
000f10e2edefe611001
0000d2f37fa2fd2f150
0008f48f8c0d1fcaf8b
0000f04cfaa0d40a309
000f6e012fa2fd20ebf
000e04d012fb4036075
0005b04cfaafe6110fe
000f2e0c9f7f035fd00
00080b8073f2f0d302d
000a50e2ede0d40a3f6
000092feef7f034030f
0002fb3011fb30d302d
000f104cfaa01aef001
000f2e0c9f7f034f150
0008f48073f2f036075
0000f0e2edef2cf5d09
000092feef7f0340ebf
000e04dfef04c036075
0000ffb4056f2cf5dfe
000f6e012fa2fd20ebf
00080b8f8c0d10d302d
000f1f1e12201aef0f6
0000d2f37fa2fd2f150
0002fb3fef04c0d402d
000a5fb40560d40a301
000f6e012fa2fd2030f
0008f49f8d0d1036075
0005bf1e122fe611009
0000d2f37fa2fd2fd00
0002fb3fee04cf2dfd3
000a5fb4056f2cf5d01
000092feef7f035030f
0008f48f8d0d1fcaf8b
0005bf1e12201aef009
000f2e0c9f7f035fd00
000e04dfef04cfcaf8b
0000ffb40560d40a3fe
000092feef7f0340ebf
00080b8f8d0d1f2dfd3
000f1f1e122fe6110f6
000f2e0c9f7f034f150
0002fb3011fb4f2dfd3
000f104cfaafe611001
0000d2f37fa2fd2f150
0008f48073f2ffcaf8b
0000f0e2ede0d40a309
000f6e012fa2fd20ebf
000e04d011fb1fcaf8b
0005b04cfaa01aef0fe
0000d2f37fa2fd2fd00
00080b8073f2ff2dfd2
000a50e2edef2cf5df6
000f6e012fa2fd2030f
0002fb3fef04c0d302d
000f10e2ede01aef001
000f2e0c9f7f034f150
0008f48f8d0d1036075
0000f04cfaaf2cf5d09
000092feef7f0340ebf
000e04dfef04d036075
0005b0e2edefe6110fe
000f2e0c9f7f034fd00
00090b8f8d0d10d302d
000a504cfaa0d40a3f6
000092feef7e035030f
0002fb3011fb40d302d
000a5f1e1220d40a301
000f6e012fa2fd2030f
0008f48073f2e036075
0005bfb4056fe611009
0000d2f37fa2fd2fd00
000e04d011fb3036075
0000ff1e122f2cf5dfe
000f6e012fa2fd20ebf
00080b8073f2e0d302d
000f1fb405601aef0f6
0010d2f37fa1fd2f150
001100091c8a3803816
00020000000002d0017
000503efc3fd7f8ffe6
0002cfb30090c9006f6
000098032049fddef50
000403d0ecfd9f8ffe6
0002614bf830c9006f6
000f68fce066018052f
000af48f14027f8ffe6
0002ceb507df79ef201
000f1bf35049fddef50
000af4803d029f8ffe6
0002604dff7f79ef201
0000e50cb066018052f
000cfc2fc3fd7f6209c
000dafb3009f37ffa09
000f68fce066018fae0
000cfc20ecfd9f6209c
000d414bf83f37ffa09
000098032049fdd10bf
00060b8f14027f6209c
000daeb507d08710efe
0000e50cb066018fae0
00060b803d029f6209c
000d404dff708710efe
000f1bf35049fdd10bf
00060b8f14027f8ffe6
000d404dff70c9006fe
000f1bf35049fdd10bf
00070b803d029f8ffe6
000daeb507d0c9006fe
0000e50cb066018fae0
000cfc2fc3fd7f8ffe6
000d414bf83f79ef209
000098032049fdd10bf
000cfc20ecfd9f8ffe6
000dafb3009f79ef209
000f68fce067018fae0
000af48f14027f6209c
0002604dff7f37ffa01
0000e50cb066018052f
0009f4803d029f6209c
0002ceb507df37ffa01
000f1bf35049fddef50
000403efc3fd7f6209c
0002614bf8308710ef6
000f68fce066018052f
000403e0ecfd9f6209c
0002cfb300908710ef6
000098032049fddef50
00060b8fc3fd7f8ffe6
000d4fb3009f79ef2fe
000f1bf35f9afe810bf
00060b80ecfd9f8ffe6
000da14bf83f79ef2fe
0000e50cbfb7023fae0
000cfc2f14027f8ffe6
000d4eb507d0c900609
000098032f9afe810bf
000cfc203d029f8ffe6
000da04dff70c900609
000f68fcefb7023fae0
000af48fc3fd7f6209c
00026fb300908710e01
0000e50cbfb7023052f
000af490ecfd9f6209c
0002c14bf8308710e01
000f1bf35f99fe8ef50
000403ef14027f6209c
00026eb507df37ffaf6
000f68fcefb7023052f
000403e03d029f6209c
0002c04dff7f37ffaf6
000098032f9afe8ef50
000403ef14027f8ffe6
0002c04dff7f79ef2f6
000098032f9afe8ef50
000503e03d029f8ffe6
00026eb507df79ef2f6
000f68fcefb7023052f
000af48fc3fd7f8ffe6
0002c14bf830c900601
000f1bf35f99fe8ef50
000af490edfd9f8ffe6
00026fb30090c900601
0000e50cbfb7023052f
000cfc2f14027f6209c
000da04dff708710e09
000f68fcefb7023fae0
000cfc203d029f6209c
000d4eb507d08710e09
000098032f9afe810bf
00060b8fc3fd7f6209c
000da14bf83f37ffafe
0000e50cbfb7023fae0
00060b80ecfd9f6209c
000d4fb3009f37ffafe
001f1bf35f9afe810bf
00110007138d4a03817

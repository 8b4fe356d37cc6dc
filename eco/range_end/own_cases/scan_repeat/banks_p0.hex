00000140000006e0
0000000080c00000
0000000088c00001
0000000090c00002
0000000098c00003
0000000100c00000
0000000108c00001
0000000110c00002
0000000118c00003
0000000200c00000
0000000208c00001
0000000210c00002
0000000218c00003
0000000300c00000
0000000308c00001
0000000310c00002
0000000318c00003
0000000400c00000
0000000408c00001
0000000410c00002
0000000418c00003
0000000500c00000
0000000508c00001
0000000510c00002
0000000518c00003
0000000600c00000
0000000608c00001
0000000610c00002
0000000618c00003
0000000700c00000
0000000708c00001
0000000710c00002
0000000718c00003
0000000800c00000
0000000808c00001
0000000810c00002
0000000818c00003
0000000900c00000
0000000908c00001
0000000910c00002
0000000918c00003
0000000a00c00000
0000000a08c00001
0000000a10c00002
0000000a18c00003
0000000b00c00000
0000000b08c00001
0000000b10c00002
0000000b18c00003
0000000c00c00000
0000000c08c00001
0000000c10c00002
0000000c18c00003
0000000d00c00000
0000000d08c00001
0000000d10c00002
0000000d18c00003
0000000e00c00000
0000000e08c00001
0000000e10c00002
0000000e18c00003
0000000f00c00000
0000000f08c00001
0000000f10c00002
0000000f18c00003
0000001000c00000
0000001008c00001
0000001010c00002
0000001018c00003
0000001100c00000
0000001108c00001
0000001110c00002
0000001118c00003
0000001200c00000
0000001208c00001
0000001210c00002
0000001218c00003
0000001300c00000
0000001308c00001
0000001310c00002
0000001318c00003
0000001400c00000
0000001408c00001
0000001410c00002
0000001418c00003
0000001500c00000
0000001508c00001
0000001510c00002
0000001518c00003
0000001600c00000
0000001608c00001
0000001610c00002
0000001618c00003
0000001700c00000
0000001708c00001
0000001710c00002
0000001718c00003
0000001800c00000
0000001808c00001
0000001810c00002
0000001818c00003
0000001900c00000
0000001908c00001
0000001910c00002
0000001918c00003
0000001a00c00000
0000001a08c00001
0000001a10c00002
0000001a18c00003
0000001b00c00000
0000001b08c00001
0000001b10c00002
0000001b18c00003
0000001c00c00000
0000001c08c00001
0000001c10c00002
0000001c18c00003
0000001d00c00000
0000001d08c00001
0000001d10c00002
0000001d18c00003
0000001e00c00000
0000001e08c00001
0000001e10c00002
0000001e18c00003
0000001f00c00000
0000001f08c00001
0000001f10c00002
0000001f18c00003
0000002000c00000
0000002008c00001
0000002010c00002
0000002018c00003
0000002100c00000
0000002108c00001
0000002110c00002
0000002118c00003
0000002200c00000
0000002208c00001
0000002210c00002
0000002218c00003
0000002300c00000
0000002308c00001
0000002310c00002
0000002318c00003
0000002400c00000
0000002408c00001
0000002410c00002
0000002418c00003
0000002500c00000
0000002508c00001
0000002510c00002
0000002518c00003
0000002600c00000
0000002608c00001
0000002610c00002
0000002618c00003
0000002700c00000
0000002708c00001
0000002710c00002
0000002718c00003
0000002800c00000
0000002808c00001
0000002810c00002
0000002818c00003
00000028a0c00004
0000002900c00000
0000002908c00001
0000002910c00002
0000002918c00003
0000002920c00004
0000002a00c00000
0000002a08c00001
0000002a10c00002
0000002a18c00003
0000002a20c00004
0000002b00c00000
0000002b08c00001
0000002b10c00002
0000002b18c00003
0000002b20c00004
0000002c00c00000
0000002c08c00001
0000002c10c00002
0000002c18c00003
0000002c20c00004
0000002d00c00000
0000002d08c00001
0000002d10c00002
0000002d18c00003
0000002d20c00004
0000002e00c00000
0000002e08c00001
0000002e10c00002
0000002e18c00003
0000002e20c00004
0000002f00c00000
0000002f08c00001
0000002f10c00002
0000002f18c00003
0000002f20c00004
0000003000c00000
0000003008c00001
0000003010c00002
0000003018c00003
0000003020c00004
0000003100c00000
0000003108c00001
0000003110c00002
0000003118c00003
0000003120c00004
0000003200c00000
0000003208c00001
0000003210c00002
0000003218c00003
0000003220c00004
0000003300c00000
0000003308c00001
0000003310c00002
0000003318c00003
0000003320c00004
0000003400c00000
0000003408c00001
0000003410c00002
0000003418c00003
0000003420c00004
0000003500c00000
0000003508c00001
0000003510c00002
0000003518c00003
0000003520c00004
0000003600c00000
0000003608c00001
0000003610c00002
0000003618c00003
0000003620c00004
0000003700c00000
0000003708c00001
0000003710c00002
0000003718c00003
0000003720c00004
0000003800c00000
0000003808c00001
0000003810c00002
0000003818c00003
0000003820c00004
0000003900c00000
0000003908c00001
0000003910c00002
0000003918c00003
0000003920c00004
0000003a00c00000
0000003a08c00001
0000003a10c00002
0000003a18c00003
0000003a20c00004
0000003b00c00000
0000003b08c00001
0000003b10c00002
0000003b18c00003
0000003b20c00004
0000003c00c00000
0000003c08c00001
0000003c10c00002
0000003c18c00003
0000003c20c00004
0000003d00c00000
0000003d08c00001
0000003d10c00002
0000003d18c00003
0000003d20c00004
0000003e00c00000
0000003e08c00001
0000003e10c00002
0000003e18c00003
0000003e20c00004
0000003f00c00000
0000003f08c00001
0000003f10c00002
0000003f18c00003
0000003f20c00004
0000004000c00000
0000004008c00001
0000004010c00002
0000004018c00003
0000004020c00004
0000004100c00000
0000004108c00001
0000004110c00002
0000004118c00003
0000004120c00004
0000004200c00000
0000004208c00001
0000004210c00002
0000004218c00003
0000004220c00004
0000004300c00000
0000004308c00001
0000004310c00002
0000004318c00003
0000004320c00004
0000004400c00000
0000004408c00001
0000004410c00002
0000004418c00003
0000004420c00004
0000004500c00000
0000004508c00001
0000004510c00002
0000004518c00003
0000004520c00004
0000004600c00000
0000004608c00001
0000004610c00002
0000004618c00003
0000004620c00004
0000004700c00000
0000004708c00001
0000004710c00002
0000004718c00003
0000004720c00004
0000004800c00000
0000004808c00001
0000004810c00002
0000004818c00003
0000004820c00004
0000004900c00000
0000004908c00001
0000004910c00002
0000004918c00003
0000004920c00004
0000004a00c00000
0000004a08c00001
0000004a10c00002
0000004a18c00003
0000004a20c00004
0000004b00c00000
0000004b08c00001
0000004b10c00002
0000004b18c00003
0000004b20c00004
0000004c00c00000
0000004c08c00001
0000004c10c00002
0000004c18c00003
0000004c20c00004
0000004d00c00000
0000004d08c00001
0000004d10c00002
0000004d18c00003
0000004d20c00004
0000004e00c00000
0000004e08c00001
0000004e10c00002
0000004e18c00003
0000004e20c00004
0000004f00c00000
0000004f08c00001
0000004f10c00002
0000004f18c00003
0000004f20c00004
0000005000c00000
0000005008c00001
0000005010c00002
0000005018c00003
0000005020c00004
00000050a8c00005
0000005100c00000
0000005108c00001
0000005110c00002
0000005118c00003
0000005120c00004
0000005128c00005
0000005200c00000
0000005208c00001
0000005210c00002
0000005218c00003
0000005220c00004
0000005228c00005
0000005300c00000
0000005308c00001
0000005310c00002
0000005318c00003
0000005320c00004
0000005328c00005
0000005400c00000
0000005408c00001
0000005410c00002
0000005418c00003
0000005420c00004
0000005428c00005
0000005500c00000
0000005508c00001
0000005510c00002
0000005518c00003
0000005520c00004
0000005528c00005
0000005600c00000
0000005608c00001
0000005610c00002
0000005618c00003
0000005620c00004
0000005628c00005
0000005700c00000
0000005708c00001
0000005710c00002
0000005718c00003
0000005720c00004
0000005728c00005
0000005800c00000
0000005808c00001
0000005810c00002
0000005818c00003
0000005820c00004
0000005828c00005
0000005900c00000
0000005908c00001
0000005910c00002
0000005918c00003
0000005920c00004
0000005928c00005
0000005a00c00000
0000005a08c00001
0000005a10c00002
0000005a18c00003
0000005a20c00004
0000005a28c00005
0000005b00c00000
0000005b08c00001
0000005b10c00002
0000005b18c00003
0000005b20c00004
0000005b28c00005
0000005c00c00000
0000005c08c00001
0000005c10c00002
0000005c18c00003
0000005c20c00004
0000005c28c00005
0000005d00c00000
0000005d08c00001
0000005d10c00002
0000005d18c00003
0000005d20c00004
0000005d28c00005
0000005e00c00000
0000005e08c00001
0000005e10c00002
0000005e18c00003
0000005e20c00004
0000005e28c00005
0000005f00c00000
0000005f08c00001
0000005f10c00002
0000005f18c00003
0000005f20c00004
0000005f28c00005
0000006000c00000
0000006008c00001
0000006010c00002
0000006018c00003
0000006020c00004
0000006028c00005
0000006100c00000
0000006108c00001
0000006110c00002
0000006118c00003
0000006120c00004
0000006128c00005
0000006200c00000
0000006208c00001
0000006210c00002
0000006218c00003
0000006220c00004
0000006228c00005
0000006300c00000
0000006308c00001
0000006310c00002
0000006318c00003
0000006320c00004
0000006328c00005
0000006400c00000
0000006408c00001
0000006410c00002
0000006418c00003
0000006420c00004
0000006428c00005
0000006500c00000
0000006508c00001
0000006510c00002
0000006518c00003
0000006520c00004
0000006528c00005
0000006600c00000
0000006608c00001
0000006610c00002
0000006618c00003
0000006620c00004
0000006628c00005
0000006700c00000
0000006708c00001
0000006710c00002
0000006718c00003
0000006720c00004
0000006728c00005
0000006800c00000
0000006808c00001
0000006810c00002
0000006818c00003
0000006820c00004
0000006828c00005
0000006900c00000
0000006908c00001
0000006910c00002
0000006918c00003
0000006920c00004
0000006928c00005
0000006a00c00000
0000006a08c00001
0000006a10c00002
0000006a18c00003
0000006a20c00004
0000006a28c00005
0000006b00c00000
0000006b08c00001
0000006b10c00002
0000006b18c00003
0000006b20c00004
0000006b28c00005
0000006c00c00000
0000006c08c00001
0000006c10c00002
0000006c18c00003
0000006c20c00004
0000006c28c00005
0000006d00c00000
0000006d08c00001
0000006d10c00002
0000006d18c00003
0000006d20c00004
0000006d28c00005
0000006e00c00000
0000006e08c00001
0000006e10c00002
0000006e18c00003
0000006e20c00004
0000006e28c00005
0000006f00c00000
0000006f08c00001
0000006f10c00002
0000006f18c00003
0000006f20c00004
0000006f28c00005
0000007000c00000
0000007008c00001
0000007010c00002
0000007018c00003
0000007020c00004
0000007028c00005
0000007100c00000
0000007108c00001
0000007110c00002
0000007118c00003
0000007120c00004
0000007128c00005
0000007200c00000
0000007208c00001
0000007210c00002
0000007218c00003
0000007220c00004
0000007228c00005
0000007300c00000
0000007308c00001
0000007310c00002
0000007318c00003
0000007320c00004
0000007328c00005
0000007400c00000
0000007408c00001
0000007410c00002
0000007418c00003
0000007420c00004
0000007428c00005
0000007500c00000
0000007508c00001
0000007510c00002
0000007518c00003
0000007520c00004
0000007528c00005
0000007600c00000
0000007608c00001
0000007610c00002
0000007618c00003
0000007620c00004
0000007628c00005
0000007700c00000
0000007708c00001
0000007710c00002
0000007718c00003
0000007720c00004
0000007728c00005
0000007800c00000
0000007808c00001
0000007810c00002
0000007818c00003
0000007820c00004
0000007828c00005
00000078b0c00006
0000007900c00000
0000007908c00001
0000007910c00002
0000007918c00003
0000007920c00004
0000007928c00005
0000007930c00006
0000007a00c00000
0000007a08c00001
0000007a10c00002
0000007a18c00003
0000007a20c00004
0000007a28c00005
0000007a30c00006
0000007b00c00000
0000007b08c00001
0000007b10c00002
0000007b18c00003
0000007b20c00004
0000007b28c00005
0000007b30c00006
0000007c00c00000
0000007c08c00001
0000007c10c00002
0000007c18c00003
0000007c20c00004
0000007c28c00005
0000007c30c00006
0000007d00c00000
0000007d08c00001
0000007d10c00002
0000007d18c00003
0000007d20c00004
0000007d28c00005
0000007d30c00006
0000007e00c00000
0000007e08c00001
0000007e10c00002
0000007e18c00003
0000007e20c00004
0000007e28c00005
0000007e30c00006
0000007f00c00000
0000007f08c00001
0000007f10c00002
0000007f18c00003
0000007f20c00004
0000007f28c00005
0000007f30c00006
0000008000c00000
0000008008c00001
0000008010c00002
0000008018c00003
0000008020c00004
0000008028c00005
0000008030c00006
0000008100c00000
0000008108c00001
0000008110c00002
0000008118c00003
0000008120c00004
0000008128c00005
0000008130c00006
0000008200c00000
0000008208c00001
0000008210c00002
0000008218c00003
0000008220c00004
0000008228c00005
0000008230c00006
0000008300c00000
0000008308c00001
0000008310c00002
0000008318c00003
0000008320c00004
0000008328c00005
0000008330c00006
0000008400c00000
0000008408c00001
0000008410c00002
0000008418c00003
0000008420c00004
0000008428c00005
0000008430c00006
0000008500c00000
0000008508c00001
0000008510c00002
0000008518c00003
0000008520c00004
0000008528c00005
0000008530c00006
0000008600c00000
0000008608c00001
0000008610c00002
0000008618c00003
0000008620c00004
0000008628c00005
0000008630c00006
0000008700c00000
0000008708c00001
0000008710c00002
0000008718c00003
0000008720c00004
0000008728c00005
0000008730c00006
0000008800c00000
0000008808c00001
0000008810c00002
0000008818c00003
0000008820c00004
0000008828c00005
0000008830c00006
0000008900c00000
0000008908c00001
0000008910c00002
0000008918c00003
0000008920c00004
0000008928c00005
0000008930c00006
0000008a00c00000
0000008a08c00001
0000008a10c00002
0000008a18c00003
0000008a20c00004
0000008a28c00005
0000008a30c00006
0000008b00c00000
0000008b08c00001
0000008b10c00002
0000008b18c00003
0000008b20c00004
0000008b28c00005
0000008b30c00006
0000008c00c00000
0000008c08c00001
0000008c10c00002
0000008c18c00003
0000008c20c00004
0000008c28c00005
0000008c30c00006
0000008d00c00000
0000008d08c00001
0000008d10c00002
0000008d18c00003
0000008d20c00004
0000008d28c00005
0000008d30c00006
0000008e00c00000
0000008e08c00001
0000008e10c00002
0000008e18c00003
0000008e20c00004
0000008e28c00005
0000008e30c00006
0000008f00c00000
0000008f08c00001
0000008f10c00002
0000008f18c00003
0000008f20c00004
0000008f28c00005
0000008f30c00006
0000009000c00000
0000009008c00001
0000009010c00002
0000009018c00003
0000009020c00004
0000009028c00005
0000009030c00006
0000009100c00000
0000009108c00001
0000009110c00002
0000009118c00003
0000009120c00004
0000009128c00005
0000009130c00006
0000009200c00000
0000009208c00001
0000009210c00002
0000009218c00003
0000009220c00004
0000009228c00005
0000009230c00006
0000009300c00000
0000009308c00001
0000009310c00002
0000009318c00003
0000009320c00004
0000009328c00005
0000009330c00006
0000009400c00000
0000009408c00001
0000009410c00002
0000009418c00003
0000009420c00004
0000009428c00005
0000009430c00006
0000009500c00000
0000009508c00001
0000009510c00002
0000009518c00003
0000009520c00004
0000009528c00005
0000009530c00006
0000009600c00000
0000009608c00001
0000009610c00002
0000009618c00003
0000009620c00004
0000009628c00005
0000009630c00006
0000009700c00000
0000009708c00001
0000009710c00002
0000009718c00003
0000009720c00004
0000009728c00005
0000009730c00006
0000009800c00000
0000009808c00001
0000009810c00002
0000009818c00003
0000009820c00004
0000009828c00005
0000009830c00006
0000009900c00000
0000009908c00001
0000009910c00002
0000009918c00003
0000009920c00004
0000009928c00005
0000009930c00006
0000009a00c00000
0000009a08c00001
0000009a10c00002
0000009a18c00003
0000009a20c00004
0000009a28c00005
0000009a30c00006
0000009b00c00000
0000009b08c00001
0000009b10c00002
0000009b18c00003
0000009b20c00004
0000009b28c00005
0000009b30c00006
0000009c00c00000
0000009c08c00001
0000009c10c00002
0000009c18c00003
0000009c20c00004
0000009c28c00005
0000009c30c00006
0000009d00c00000
0000009d08c00001
0000009d10c00002
0000009d18c00003
0000009d20c00004
0000009d28c00005
0000009d30c00006
0000009e00c00000
0000009e08c00001
0000009e10c00002
0000009e18c00003
0000009e20c00004
0000009e28c00005
0000009e30c00006
0000009f00c00000
0000009f08c00001
0000009f10c00002
0000009f18c00003
0000009f20c00004
0000009f28c00005
0000009f30c00006
000000a008c00001
000000a010c00002
000000a018c00003
000000a020c00004
000000a028c00005
000000a030c00006
000000a0b8c00007
000000a108c00001
000000a110c00002
000000a118c00003
000000a120c00004
000000a128c00005
000000a130c00006
000000a138c00007
000000a208c00001
000000a210c00002
000000a218c00003
000000a220c00004
000000a228c00005
000000a230c00006
000000a238c00007
000000a308c00001
000000a310c00002
000000a318c00003
000000a320c00004
000000a328c00005
000000a330c00006
000000a338c00007
000000a408c00001
000000a410c00002
000000a418c00003
000000a420c00004
000000a428c00005
000000a430c00006
000000a438c00007
000000a508c00001
000000a510c00002
000000a518c00003
000000a520c00004
000000a528c00005
000000a530c00006
000000a538c00007
000000a608c00001
000000a610c00002
000000a618c00003
000000a620c00004
000000a628c00005
000000a630c00006
000000a638c00007
000000a708c00001
000000a710c00002
000000a718c00003
000000a720c00004
000000a728c00005
000000a730c00006
000000a738c00007
000000a808c00001
000000a810c00002
000000a818c00003
000000a820c00004
000000a828c00005
000000a830c00006
000000a838c00007
000000a908c00001
000000a910c00002
000000a918c00003
000000a920c00004
000000a928c00005
000000a930c00006
000000a938c00007
000000aa08c00001
000000aa10c00002
000000aa18c00003
000000aa20c00004
000000aa28c00005
000000aa30c00006
000000aa38c00007
000000ab08c00001
000000ab10c00002
000000ab18c00003
000000ab20c00004
000000ab28c00005
000000ab30c00006
000000ab38c00007
000000ac08c00001
000000ac10c00002
000000ac18c00003
000000ac20c00004
000000ac28c00005
000000ac30c00006
000000ac38c00007
000000ad08c00001
000000ad10c00002
000000ad18c00003
000000ad20c00004
000000ad28c00005
000000ad30c00006
000000ad38c00007
000000ae08c00001
000000ae10c00002
000000ae18c00003
000000ae20c00004
000000ae28c00005
000000ae30c00006
000000ae38c00007
000000af08c00001
000000af10c00002
000000af18c00003
000000af20c00004
000000af28c00005
000000af30c00006
000000af38c00007
000000b008c00001
000000b010c00002
000000b018c00003
000000b020c00004
000000b028c00005
000000b030c00006
000000b038c00007
000000b108c00001
000000b110c00002
000000b118c00003
000000b120c00004
000000b128c00005
000000b130c00006
000000b138c00007
000000b208c00001
000000b210c00002
000000b218c00003
000000b220c00004
000000b228c00005
000000b230c00006
000000b238c00007
000000b308c00001
000000b310c00002
000000b318c00003
000000b320c00004
000000b328c00005
000000b330c00006
000000b338c00007
000000b408c00001
000000b410c00002
000000b418c00003
000000b420c00004
000000b428c00005
000000b430c00006
000000b438c00007
000000b508c00001
000000b510c00002
000000b518c00003
000000b520c00004
000000b528c00005
000000b530c00006
000000b538c00007
000000b608c00001
000000b610c00002
000000b618c00003
000000b620c00004
000000b628c00005
000000b630c00006
000000b638c00007
000000b708c00001
000000b710c00002
000000b718c00003
000000b720c00004
000000b728c00005
000000b730c00006
000000b738c00007
000000b808c00001
000000b810c00002
000000b818c00003
000000b820c00004
000000b828c00005
000000b830c00006
000000b838c00007
000000b908c00001
000000b910c00002
000000b918c00003
000000b920c00004
000000b928c00005
000000b930c00006
000000b938c00007
000000ba08c00001
000000ba10c00002
000000ba18c00003
000000ba20c00004
000000ba28c00005
000000ba30c00006
000000ba38c00007
000000bb08c00001
000000bb10c00002
000000bb18c00003
000000bb20c00004
000000bb28c00005
000000bb30c00006
000000bb38c00007
000000bc08c00001
000000bc10c00002
000000bc18c00003
000000bc20c00004
000000bc28c00005
000000bc30c00006
000000bc38c00007
000000bd08c00001
000000bd10c00002
000000bd18c00003
000000bd20c00004
000000bd28c00005
000000bd30c00006
000000bd38c00007
000000be08c00001
000000be10c00002
000000be18c00003
000000be20c00004
000000be28c00005
000000be30c00006
000000be38c00007
000000bf08c00001
000000bf10c00002
000000bf18c00003
000000bf20c00004
000000bf28c00005
000000bf30c00006
000000bf38c00007
000000c008c00001
000000c010c00002
000000c018c00003
000000c020c00004
000000c028c00005
000000c030c00006
000000c038c00007
000000c108c00001
000000c110c00002
000000c118c00003
000000c120c00004
000000c128c00005
000000c130c00006
000000c138c00007
000000c208c00001
000000c210c00002
000000c218c00003
000000c220c00004
000000c228c00005
000000c230c00006
000000c238c00007
000000c308c00001
000000c310c00002
000000c318c00003
000000c320c00004
000000c328c00005
000000c330c00006
000000c338c00007
000000c408c00001
000000c410c00002
000000c418c00003
000000c420c00004
000000c428c00005
000000c430c00006
000000c438c00007
000000c508c00001
000000c510c00002
000000c518c00003
000000c520c00004
000000c528c00005
000000c530c00006
000000c538c00007
000000c608c00001
000000c610c00002
000000c618c00003
000000c620c00004
000000c628c00005
000000c630c00006
000000c638c00007
000000c708c00001
000000c710c00002
000000c718c00003
000000c720c00004
000000c728c00005
000000c730c00006
000000c738c00007
000000c810c00002
000000c818c00003
000000c820c00004
000000c828c00005
000000c830c00006
000000c838c00007
000000c910c00002
000000c918c00003
000000c920c00004
000000c928c00005
000000c930c00006
000000c938c00007
000000ca10c00002
000000ca18c00003
000000ca20c00004
000000ca28c00005
000000ca30c00006
000000ca38c00007
000000cb10c00002
000000cb18c00003
000000cb20c00004
000000cb28c00005
000000cb30c00006
000000cb38c00007
000000cc10c00002
000000cc18c00003
000000cc20c00004
000000cc28c00005
000000cc30c00006
000000cc38c00007
000000cd10c00002
000000cd18c00003
000000cd20c00004
000000cd28c00005
000000cd30c00006
000000cd38c00007
000000ce10c00002
000000ce18c00003
000000ce20c00004
000000ce28c00005
000000ce30c00006
000000ce38c00007
000000cf10c00002
000000cf18c00003
000000cf20c00004
000000cf28c00005
000000cf30c00006
000000cf38c00007
000000d010c00002
000000d018c00003
000000d020c00004
000000d028c00005
000000d030c00006
000000d038c00007
000000d110c00002
000000d118c00003
000000d120c00004
000000d128c00005
000000d130c00006
000000d138c00007
000000d210c00002
000000d218c00003
000000d220c00004
000000d228c00005
000000d230c00006
000000d238c00007
000000d310c00002
000000d318c00003
000000d320c00004
000000d328c00005
000000d330c00006
000000d338c00007
000000d410c00002
000000d418c00003
000000d420c00004
000000d428c00005
000000d430c00006
000000d438c00007
000000d510c00002
000000d518c00003
000000d520c00004
000000d528c00005
000000d530c00006
000000d538c00007
000000d610c00002
000000d618c00003
000000d620c00004
000000d628c00005
000000d630c00006
000000d638c00007
000000d710c00002
000000d718c00003
000000d720c00004
000000d728c00005
000000d730c00006
000000d738c00007
000000d810c00002
000000d818c00003
000000d820c00004
000000d828c00005
000000d830c00006
000000d838c00007
000000d910c00002
000000d918c00003
000000d920c00004
000000d928c00005
000000d930c00006
000000d938c00007
000000da10c00002
000000da18c00003
000000da20c00004
000000da28c00005
000000da30c00006
000000da38c00007
000000db10c00002
000000db18c00003
000000db20c00004
000000db28c00005
000000db30c00006
000000db38c00007
000000dc10c00002
000000dc18c00003
000000dc20c00004
000000dc28c00005
000000dc30c00006
000000dc38c00007
000000dd10c00002
000000dd18c00003
000000dd20c00004
000000dd28c00005
000000dd30c00006
000000dd38c00007
000000de10c00002
000000de18c00003
000000de20c00004
000000de28c00005
000000de30c00006
000000de38c00007
000000df10c00002
000000df18c00003
000000df20c00004
000000df28c00005
000000df30c00006
000000df38c00007
000000e010c00002
000000e018c00003
000000e020c00004
000000e028c00005
000000e030c00006
000000e038c00007
000000e110c00002
000000e118c00003
000000e120c00004
000000e128c00005
000000e130c00006
000000e138c00007
000000e210c00002
000000e218c00003
000000e220c00004
000000e228c00005
000000e230c00006
000000e238c00007
000000e310c00002
000000e318c00003
000000e320c00004
000000e328c00005
000000e330c00006
000000e338c00007
000000e410c00002
000000e418c00003
000000e420c00004
000000e428c00005
000000e430c00006
000000e438c00007
000000e510c00002
000000e518c00003
000000e520c00004
000000e528c00005
000000e530c00006
000000e538c00007
000000e610c00002
000000e618c00003
000000e620c00004
000000e628c00005
000000e630c00006
000000e638c00007
000000e710c00002
000000e718c00003
000000e720c00004
000000e728c00005
000000e730c00006
000000e738c00007
000000e810c00002
000000e818c00003
000000e820c00004
000000e828c00005
000000e830c00006
000000e838c00007
000000e910c00002
000000e918c00003
000000e920c00004
000000e928c00005
000000e930c00006
000000e938c00007
000000ea10c00002
000000ea18c00003
000000ea20c00004
000000ea28c00005
000000ea30c00006
000000ea38c00007
000000eb10c00002
000000eb18c00003
000000eb20c00004
000000eb28c00005
000000eb30c00006
000000eb38c00007
000000ec10c00002
000000ec18c00003
000000ec20c00004
000000ec28c00005
000000ec30c00006
000000ec38c00007
000000ed10c00002
000000ed18c00003
000000ed20c00004
000000ed28c00005
000000ed30c00006
000000ed38c00007
000000ee10c00002
000000ee18c00003
000000ee20c00004
000000ee28c00005
000000ee30c00006
000000ee38c00007
000000ef10c00002
000000ef18c00003
000000ef20c00004
000000ef28c00005
000000ef30c00006
000000ef38c00007
000000f018c00003
000000f020c00004
000000f028c00005
000000f030c00006
000000f038c00007
000000f118c00003
000000f120c00004
000000f128c00005
000000f130c00006
000000f138c00007
000000f218c00003
000000f220c00004
000000f228c00005
000000f230c00006
000000f238c00007
000000f318c00003
000000f320c00004
000000f328c00005
000000f330c00006
000000f338c00007
000000f418c00003
000000f420c00004
000000f428c00005
000000f430c00006
000000f438c00007
000000f518c00003
000000f520c00004
000000f528c00005
000000f530c00006
000000f538c00007
000000f618c00003
000000f620c00004
000000f628c00005
000000f630c00006
000000f638c00007
000000f718c00003
000000f720c00004
000000f728c00005
000000f730c00006
000000f738c00007
000000f818c00003
000000f820c00004
000000f828c00005
000000f830c00006
000000f838c00007
000000f918c00003
000000f920c00004
000000f928c00005
000000f930c00006
000000f938c00007
000000fa18c00003
000000fa20c00004
000000fa28c00005
000000fa30c00006
000000fa38c00007
000000fb18c00003
000000fb20c00004
000000fb28c00005
000000fb30c00006
000000fb38c00007
000000fc18c00003
000000fc20c00004
000000fc28c00005
000000fc30c00006
000000fc38c00007
000000fd18c00003
000000fd20c00004
000000fd28c00005
000000fd30c00006
000000fd38c00007
000000fe18c00003
000000fe20c00004
000000fe28c00005
000000fe30c00006
000000fe38c00007
000000ff18c00003
000000ff20c00004
000000ff28c00005
000000ff30c00006
000000ff38c00007
0000010018c00003
0000010020c00004
0000010028c00005
0000010030c00006
0000010038c00007
0000010118c00003
0000010120c00004
0000010128c00005
0000010130c00006
0000010138c00007
0000010218c00003
0000010220c00004
0000010228c00005
0000010230c00006
0000010238c00007
0000010318c00003
0000010320c00004
0000010328c00005
0000010330c00006
0000010338c00007
0000010418c00003
0000010420c00004
0000010428c00005
0000010430c00006
0000010438c00007
0000010518c00003
0000010520c00004
0000010528c00005
0000010530c00006
0000010538c00007
0000010618c00003
0000010620c00004
0000010628c00005
0000010630c00006
0000010638c00007
0000010718c00003
0000010720c00004
0000010728c00005
0000010730c00006
0000010738c00007
0000010818c00003
0000010820c00004
0000010828c00005
0000010830c00006
0000010838c00007
0000010918c00003
0000010920c00004
0000010928c00005
0000010930c00006
0000010938c00007
0000010a18c00003
0000010a20c00004
0000010a28c00005
0000010a30c00006
0000010a38c00007
0000010b18c00003
0000010b20c00004
0000010b28c00005
0000010b30c00006
0000010b38c00007
0000010c18c00003
0000010c20c00004
0000010c28c00005
0000010c30c00006
0000010c38c00007
0000010d18c00003
0000010d20c00004
0000010d28c00005
0000010d30c00006
0000010d38c00007
0000010e18c00003
0000010e20c00004
0000010e28c00005
0000010e30c00006
0000010e38c00007
0000010f18c00003
0000010f20c00004
0000010f28c00005
0000010f30c00006
0000010f38c00007
0000011018c00003
0000011020c00004
0000011028c00005
0000011030c00006
0000011038c00007
0000011118c00003
0000011120c00004
0000011128c00005
0000011130c00006
0000011138c00007
0000011218c00003
0000011220c00004
0000011228c00005
0000011230c00006
0000011238c00007
0000011318c00003
0000011320c00004
0000011328c00005
0000011330c00006
0000011338c00007
0000011418c00003
0000011420c00004
0000011428c00005
0000011430c00006
0000011438c00007
0000011518c00003
0000011520c00004
0000011528c00005
0000011530c00006
0000011538c00007
0000011618c00003
0000011620c00004
0000011628c00005
0000011630c00006
0000011638c00007
0000011718c00003
0000011720c00004
0000011728c00005
0000011730c00006
0000011738c00007
0000011820c00004
0000011828c00005
0000011830c00006
0000011838c00007
0000011920c00004
0000011928c00005
0000011930c00006
0000011938c00007
0000011a20c00004
0000011a28c00005
0000011a30c00006
0000011a38c00007
0000011b20c00004
0000011b28c00005
0000011b30c00006
0000011b38c00007
0000011c20c00004
0000011c28c00005
0000011c30c00006
0000011c38c00007
0000011d20c00004
0000011d28c00005
0000011d30c00006
0000011d38c00007
0000011e20c00004
0000011e28c00005
0000011e30c00006
0000011e38c00007
0000011f20c00004
0000011f28c00005
0000011f30c00006
0000011f38c00007
0000012020c00004
0000012028c00005
0000012030c00006
0000012038c00007
0000012120c00004
0000012128c00005
0000012130c00006
0000012138c00007
0000012220c00004
0000012228c00005
0000012230c00006
0000012238c00007
0000012320c00004
0000012328c00005
0000012330c00006
0000012338c00007
0000012420c00004
0000012428c00005
0000012430c00006
0000012438c00007
0000012520c00004
0000012528c00005
0000012530c00006
0000012538c00007
0000012620c00004
0000012628c00005
0000012630c00006
0000012638c00007
0000012720c00004
0000012728c00005
0000012730c00006
0000012738c00007
0000012820c00004
0000012828c00005
0000012830c00006
0000012838c00007
0000012920c00004
0000012928c00005
0000012930c00006
0000012938c00007
0000012a20c00004
0000012a28c00005
0000012a30c00006
0000012a38c00007
0000012b20c00004
0000012b28c00005
0000012b30c00006
0000012b38c00007
0000012c20c00004
0000012c28c00005
0000012c30c00006
0000012c38c00007
0000012d20c00004
0000012d28c00005
0000012d30c00006
0000012d38c00007
0000012e20c00004
0000012e28c00005
0000012e30c00006
0000012e38c00007
0000012f20c00004
0000012f28c00005
0000012f30c00006
0000012f38c00007
0000013020c00004
0000013028c00005
0000013030c00006
0000013038c00007
0000013120c00004
0000013128c00005
0000013130c00006
0000013138c00007
0000013220c00004
0000013228c00005
0000013230c00006
0000013238c00007
0000013320c00004
0000013328c00005
0000013330c00006
0000013338c00007
0000013420c00004
0000013428c00005
0000013430c00006
0000013438c00007
0000013520c00004
0000013528c00005
0000013530c00006
0000013538c00007
0000013620c00004
0000013628c00005
0000013630c00006
0000013638c00007
0000013720c00004
0000013728c00005
0000013730c00006
0000013738c00007
0000013820c00004
0000013828c00005
0000013830c00006
0000013838c00007
0000013920c00004
0000013928c00005
0000013930c00006
0000013938c00007
0000013a20c00004
0000013a28c00005
0000013a30c00006
0000013a38c00007
0000013b20c00004
0000013b28c00005
0000013b30c00006
0000013b38c00007
0000013c20c00004
0000013c28c00005
0000013c30c00006
0000013c38c00007
0000013d20c00004
0000013d28c00005
0000013d30c00006
0000013d38c00007
0000013e20c00004
0000013e28c00005
0000013e30c00006
0000013e38c00007
0000013f20c00004
0000013f28c00005
0000013f30c00006
0000013f38c00007

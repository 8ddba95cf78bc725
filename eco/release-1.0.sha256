f5a2ea465cd8ec6ee71e3e653532ead286151c0f386c4ba506029ff5966af511  6_final.odb
584b1734b01e8fabd0d593e657b2f26d1b3bb7de7fc28c09fef5f10cf265905c  final.def

f3c91d278d1e886a21e3447ec968c5dc9634ebfa1e7b7867ad20c07b6a21423f  tklink.def

4c9e8ff94816bae20a7660e316305370994659de1493abd2fa36fed8d84ac36f  tklink.def

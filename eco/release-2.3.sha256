1b7a2b8c7d71b93433cb57828cf680eeb7dcfe3238d4e655e6929cc967fd483b  tklink.def

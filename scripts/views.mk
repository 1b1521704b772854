# Hand-off views and the abstract check

# Long bench runs outside the sign-off bench
